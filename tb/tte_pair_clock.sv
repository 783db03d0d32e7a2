// Clock on an absolute time grid
module tte_pair_clock (
    output logic clock
);

    realtime half_period = 0.5;
    realtime phase = 0.0;
    bit      running = 0;
    longint  edges = 0;

    // Each edge time comes from its own count, so rounding to the time step never accumulates.
    initial begin
        realtime edge_time;
        clock = 1'b0;
        wait (running);
        forever begin
            edge_time = phase + real'(edges) * half_period;
            if (edge_time > $realtime)
                #(edge_time - $realtime);
            clock = ~clock;
            edges++;
        end
    end

endmodule
