read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# cells that repair must not use, for the layout rules they break
set_dont_use [get_lib_cells $::env(LAYOUT_DONT_USE)]
