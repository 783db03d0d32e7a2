// Shared state of the two-engine testbench
package tte_pair_pkg;

    // xorshift64*, so that a seed gives the same run whatever the simulator's own seed
    longint unsigned random_state = 64'h9E3779B97F4A7C15;

    function automatic void seed_random(int seed);
        random_state = 64'h9E3779B97F4A7C15 ^ (64'(unsigned'(seed)) * 64'hBF58476D1CE4E5B9);
        if (random_state == 0)
            random_state = 1;
    endfunction

    function automatic longint unsigned draw64();
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return random_state * 64'h2545F4914F6CDD1D;
    endfunction

    // 0 to count - 1
    function automatic int draw(int count);
        if (count <= 1)
            return 0;
        return int'((draw64() >> 16) % 64'(count));
    endfunction

    function automatic real draw_real(real low, real high);
        return low + (high - low) * real'(draw64() >> 11) / 9007199254740992.0;
    endfunction

    // link-reset session number, header bits 38:23
    typedef logic [15:0] session_t;

    // posted writes on their way, by sending side and CPort
    typedef struct {
        logic [127:0] header;
        logic [511:0] payload;
        int           first_word;
        int           words;
        int           number;
        bit           may_be_lost;
        realtime      accepted;
    } write_t;

    write_t in_flight [2][16][$];
    int     writes_sent [2];
    int     writes_received [2];
    int     writes_lost [2];

    int failures = 0;

    function automatic void fail(string text);
        failures++;
        $display("PAIR ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic string side_name(int side);
        return side == 0 ? "A" : "B";
    endfunction

endpackage
