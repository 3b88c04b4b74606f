package bench_random;

    // xorshift32, so every simulator draws the same sequence for a seed
    function automatic int unsigned step(int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int unsigned seeded(int unsigned salt);
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        return step(step((seed + 1) * 32'h9E3779B9 ^ salt));
    endfunction

endpackage
