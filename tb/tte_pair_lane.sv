// One lane between the engines: its forwarded clock and its data, each with its own delay
module tte_pair_lane (
    input  logic        tx_clock,
    input  logic [31:0] tx_data,
    input  logic        tx_valid,
    output logic        rx_clock,
    output logic [31:0] rx_data,
    output logic        rx_valid
);

    realtime clock_delay = 0.5;
    realtime data_delay = 0.8;
    bit      mute = 0;

    // transport delay queues
    realtime     clock_times [$];
    logic        clock_values [$];
    realtime     data_times [$];
    logic [32:0] data_values [$];
    event        clock_pushed;
    event        data_pushed;

    initial begin
        rx_clock = 1'b0;
        rx_data  = '0;
        rx_valid = 1'b0;
    end

    always @(tx_clock) begin
        if (!mute) begin
            clock_times.push_back($realtime + clock_delay);
            clock_values.push_back(tx_clock);
            -> clock_pushed;
        end
    end

    always @(tx_data or tx_valid) begin
        if (!mute) begin
            data_times.push_back($realtime + data_delay);
            data_values.push_back({tx_valid, tx_data});
            -> data_pushed;
        end
    end

    initial forever begin
        if (clock_times.size() == 0)
            @(clock_pushed);
        if (clock_times[0] > $realtime)
            #(clock_times[0] - $realtime);
        rx_clock = clock_values.pop_front();
        void'(clock_times.pop_front());
    end

    initial forever begin
        if (data_times.size() == 0)
            @(data_pushed);
        if (data_times[0] > $realtime)
            #(data_times[0] - $realtime);
        {rx_valid, rx_data} = data_values.pop_front();
        void'(data_times.pop_front());
    end

    // New delays. The lane is muted while its clock is low and stays muted until every change
    // under the old delays has arrived, so the receiving clock only pauses low and never glitches.
    task automatic set_delays(realtime clock_new, realtime data_new);
        if (tx_clock)
            @(negedge tx_clock);
        #0.001;
        mute = 1;
        #((clock_delay > data_delay ? clock_delay : data_delay) + 0.01);
        clock_delay = clock_new;
        data_delay = data_new;
        if (tx_clock)
            @(negedge tx_clock);
        #0.001;
        mute = 0;
        data_times.push_back($realtime + data_delay);
        data_values.push_back({tx_valid, tx_data});
        -> data_pushed;
    endtask

endmodule
