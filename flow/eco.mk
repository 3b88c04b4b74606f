# functional ECO of release 1.3: the patches, the registers whose next state changes, and the name that every cell
# and net added by the ECO starts with
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CASES := workload reset_fec search wrap
ECO_REGISTERS := u_ahb_regs.u_register_side.headers* u_ahb_regs.u_register_side.misses* \
    u_ahb_regs.u_register_side.aborts*
export ECO_CELL_PREFIX := u_ahb_regs.u_register_side.eco
