// ============================================================================
// wcb_random.sv  Seeded random source, the same in every simulator
// ============================================================================

class wcb_random;

    longint unsigned state;

    function new(longint unsigned seed);
        state = seed ^ 64'h9E37_79B9_7F4A_7C15;
        if (state == 0) begin
            state = 64'd1;
        end
        void'(next());
    endfunction

    // xorshift64
    function longint unsigned next();
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state;
    endfunction

    function int below(int limit);
        longint unsigned value;
        if (limit <= 1) begin
            return 0;
        end
        value = next() >> 16;
        return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
        return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
        return below(100) < percent;
    endfunction

    function bit [511:0] line_data();
        bit [511:0] value;
        for (int word = 0; word < 8; word++) begin
            value[word*64 +: 64] = next();
        end
        return value;
    endfunction

endclass
