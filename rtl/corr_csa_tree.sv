module corr_csa_tree #(
    parameter int ROWS = 32,
    parameter int WIDTH = 13
) (
    input  logic [ROWS*WIDTH-1:0] rows,
    output logic [WIDTH-1:0]      sum,
    output logic [WIDTH-1:1]      carry
);

    // every row and every partial sum is non-negative and below 2^WIDTH, so no carry leaves the top bit

    function automatic int rows_after(int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(level);

        logic [COUNT*WIDTH-1:0] level_rows;

        if (level == 0) begin : g_input
            assign level_rows = rows;
        end else begin : g_compress
            localparam int ABOVE = rows_after(level - 1);
            localparam int GROUPS = ABOVE / 3;

            always_comb begin
                logic [WIDTH-1:0] first;
                logic [WIDTH-1:0] second;
                logic [WIDTH-1:0] third;
                logic [WIDTH-2:0] majority;

                for (int group = 0; group < GROUPS; group++) begin
                    first = g_level[level-1].level_rows[3*group*WIDTH +: WIDTH];
                    second = g_level[level-1].level_rows[(3*group+1)*WIDTH +: WIDTH];
                    third = g_level[level-1].level_rows[(3*group+2)*WIDTH +: WIDTH];
                    majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                        | (second[WIDTH-2:0] & third[WIDTH-2:0]);
                    level_rows[2*group*WIDTH +: WIDTH] = first ^ second ^ third;
                    level_rows[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
                end
                for (int row = 3 * GROUPS; row < ABOVE; row++) begin
                    level_rows[(row-GROUPS)*WIDTH +: WIDTH] = g_level[level-1].level_rows[row*WIDTH +: WIDTH];
                end
            end
        end
    end

    // with three rows or more the last level compresses exactly three, so its carry row ends in a zero
    assign sum = g_level[LEVELS].level_rows[WIDTH-1:0];
    assign carry = g_level[LEVELS].level_rows[2*WIDTH-1:WIDTH+1];

endmodule
