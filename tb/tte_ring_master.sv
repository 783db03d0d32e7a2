// Register ring master and the downstream end of the ring
module tte_ring_master
    import tte_model::*;
(
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    output logic        ring_in_valid,
    output logic [15:0] ring_in_data,
    input  logic        ring_out_valid,
    input  logic [15:0] ring_out_data
);

    localparam int OP_READ  = 1;
    localparam int OP_WRITE = 2;
    localparam int RING_NONE  = 0;
    localparam int RING_OK    = 1;
    localparam int RING_ERROR = 2;

    typedef struct packed {
        logic [15:0] command;
        logic [15:0] data;
    } frame_t;

    frame_t frames [$];
    int     frame_resets [$];
    realtime frame_times [$];
    logic [15:0] first_word = '0;
    int     first_word_resets = 0;
    realtime first_word_time = 0;
    realtime rise_time = 0;
    realtime command_time = 0;
    realtime response_time = 0;
    bit     have_first = 0;
    bit     busy = 0;
    int     ring_cycles = 0;
    int     responses = 0;

    initial begin
        ring_in_valid = 0;
        ring_in_data = '0;
    end

    int     reset_edges = 0;
    int     release_edges = 0;
    int     first_frame_edge = 0;
    bit     frame_since_release = 0;
    bit     cut_allowed = 0;
    int     ring_resets = 0;
    int     access_resets = 0;

    always @(posedge ring_clk) begin
        rise_time = $realtime;
        ring_cycles++;
        reset_edges = ring_rst_n ? 0 : reset_edges + 1;
        release_edges = ring_rst_n ? release_edges + 1 : 0;
    end

    always @(negedge ring_rst_n) begin
        ring_resets++;
        cut_allowed = 1;
        frame_since_release = 0;
    end

    // A ring reset may cut a response after its first word, and such a frame
    // is dropped. Outside a ring reset a lone word is an error.
    always @(negedge ring_clk) begin
        if (!ring_rst_n && reset_edges >= 1 && ring_out_valid)
            fail("ring_out_valid during ring reset");
        if (ring_out_valid) begin
            if (have_first) begin
                frames.push_back({first_word, ring_out_data});
                frame_resets.push_back(first_word_resets);
                frame_times.push_back(first_word_time);
                have_first = 0;
            end else begin
                first_word = ring_out_data;
                first_word_resets = ring_resets;
                first_word_time = rise_time;
                have_first = 1;
                cut_allowed = !ring_rst_n;
            end
        end else if (have_first) begin
            if (!cut_allowed)
                fail($sformatf("ring frame of one word: %h", first_word));
            else
                note($sformatf("ring frame %h cut by a ring reset", first_word));
            have_first = 0;
        end
    end

    // The slice leaves reset on the second ring_clk edge after ring_rst_n rises,
    // so no frame may start before the third.
    task automatic drive_frame(logic [15:0] command, logic [15:0] data);
        @(negedge ring_clk);
        while (!ring_rst_n || release_edges < 2)
            @(negedge ring_clk);
        if (!frame_since_release) begin
            frame_since_release = 1;
            first_frame_edge = release_edges + 1;
        end
        access_resets = ring_resets;
        ring_in_valid = 1;
        ring_in_data = command;
        @(posedge ring_clk);
        command_time = $realtime;
        @(negedge ring_clk);
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data = '0;
    endtask

    // one access to this slice; status RING_NONE when nothing came back
    task automatic access(input int op, input int address, input logic [15:0] value,
                          output int status, output logic [15:0] data, input int wait_cycles = 120);
        frame_t frame;
        int     start = 0;
        wait (!busy);
        busy = 1;
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        drive_frame({2'(op), 2'b00, 4'h0, 8'(address)}, value);
        start = ring_cycles;
        status = RING_NONE;
        data = '0;
        // An access cut by a ring reset gets no response, so the wait ends when the
        // slice is out of reset and the next access can start on the third edge.
        while (ring_cycles - start < wait_cycles && frames.size() == 0
               && !(ring_resets != access_resets && ring_rst_n && release_edges >= 1))
            @(negedge ring_clk);
        if (frames.size() != 0) begin
            frame = frames.pop_front();
            response_time = frame_times.pop_front();
            if (frame_resets.pop_front() != access_resets)
                fail($sformatf("ring response %h %h to an access that was in flight at a ring reset", frame.command, frame.data));
            status = int'(frame.command[13:12]);
            data = frame.data;
            responses++;
            if (frame.command[15:14] != 2'(op) || frame.command[7:0] != 8'(address) || frame.command[11:8] != 0)
                fail($sformatf("ring response %h does not match request op %0d address %h", frame.command, op, address));
            if (op == OP_WRITE && data != value)
                fail($sformatf("ring write response with status %0d carries %h, written %h", status, data, value));
            if (status == RING_ERROR && data != value)
                fail($sformatf("ring error response to op %0d at %h carries %h, the request's data word was %h",
                               op, address, data, value));
            if (status != RING_OK && status != RING_ERROR)
                fail($sformatf("ring response with status %0d", status));
        end
        note($sformatf("ring access op %0d address %h data %h: status %0d data %h", op, address, value, status, data));
        busy = 0;
    endtask

    // A frame's data word arrives on its second ring_clk edge, 5 ns after the first, so the start
    // of a CONTROL.link_reset write leaves 5 or more core cycles after the access begins.
    int control_lead = 5;

    // write, retried while the core answers with error
    task automatic write(int address, logic [15:0] value, int tries = 40);
        int status = 0;
        logic [15:0] data = '0;

        // the core may take a new TIMEOUT at any time before the response
        if (address == 8'h03)
            sb.timeout_pending = (value == 0 ? 1 : int'(value)) * 256;
        for (int i = 0; i < tries; i++) begin
            if (address == 8'h01 && value[0])
                sb.own_restart("CONTROL.link_reset write", control_lead);
            access(OP_WRITE, address, value, status, data);
            if (status == RING_OK) begin
                sb.regs.write(address, value);
                if (address == 8'h03) begin
                    sb.timeout_written();
                    sb.timeout_pending = 0;
                end
                return;
            end
        end
        if (address == 8'h03)
            sb.timeout_pending = 0;
        fail($sformatf("ring write of %h to %h not answered with OK", value, address));
    endtask

    task automatic read(int address, output logic [15:0] data);
        int status = 0;
        access(OP_READ, address, 16'h0, status, data);
        if (status != RING_OK)
            fail($sformatf("ring read of %h answered with status %0d", address, status));
        else if (sb.regs.read(address) >= 0 && int'(data) != sb.regs.read(address))
            fail($sformatf("register %h reads %h, expected %h", address, data, sb.regs.read(address)));
    endtask

    // a frame for another slice passes with its hop lowered, a response passes unchanged
    task automatic forward_check();
        frame_t frame;
        int     start = 0;
        wait (!busy);
        busy = 1;
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        drive_frame({2'(OP_READ), 2'b00, 4'h3, 8'h00}, 16'hA5A5);
        start = ring_cycles;
        while (ring_cycles - start < 8 && frames.size() == 0)
            @(negedge ring_clk);
        if (frames.size() == 0)
            fail("request for another slice was not forwarded");
        else if (frames[0] != {2'(OP_READ), 2'b00, 4'h2, 8'h00, 16'hA5A5})
            fail($sformatf("request for another slice forwarded as %h", frames[0]));
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        drive_frame({2'(OP_WRITE), 2'b10, 4'h0, 8'h44}, 16'h1234);
        start = ring_cycles;
        while (ring_cycles - start < 8 && frames.size() == 0)
            @(negedge ring_clk);
        if (frames.size() == 0)
            fail("response from another slice was not forwarded");
        else if (frames[0] != {2'(OP_WRITE), 2'b10, 4'h0, 8'h44, 16'h1234})
            fail($sformatf("response from another slice forwarded as %h", frames[0]));
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        busy = 0;
    endtask

    // A second request while one is in flight is answered with error at once and not performed.
    // It follows the first after gap idle cycles, and only while no response has come back.
    task automatic second_request_check(int gap = 0);
        frame_t first;
        frame_t second;
        int     start = 0;
        wait (!busy);
        busy = 1;
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        drive_frame({2'(OP_READ), 2'b00, 4'h0, 8'h00}, 16'h0);
        repeat (gap)
            @(negedge ring_clk);
        // The second command goes out at the next falling edge. A response word already on the
        // ring then means the slice is done with the first.
        @(posedge ring_clk);
        #0.1;
        if (frames.size() != 0 || have_first || ring_out_valid) begin
            note($sformatf("first request answered within %0d cycles, no second request sent", gap));
            repeat (4)
                @(negedge ring_clk);
            frames.delete();
            frame_resets.delete();
            frame_times.delete();
            busy = 0;
            return;
        end
        drive_frame({2'(OP_WRITE), 2'b00, 4'h0, 8'h05}, 16'hBEEF);
        start = ring_cycles;
        while (ring_cycles - start < 120 && frames.size() < 2)
            @(negedge ring_clk);
        if (frames.size() < 2) begin
            fail($sformatf("two requests in flight gave %0d responses", frames.size()));
        end else begin
            if (frames[0].command[7:0] == 8'h05) begin
                second = frames[0];
                first = frames[1];
            end else begin
                first = frames[0];
                second = frames[1];
            end
            if (first.command[13:12] != 2'(RING_OK) || first.data != 16'h7E01)
                fail($sformatf("first of two requests answered %h %h", first.command, first.data));
            if (second.command[13:12] != 2'(RING_ERROR))
                fail($sformatf("second request in flight answered %h, expected error", second.command));
        end
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        busy = 0;
    endtask

    // A write to this slice followed at once by requests for a slice further on, back to back for
    // count frames, so that the write's response waits for its slot behind them
    task automatic write_behind_frames(input logic [15:0] value, input int count,
                                       output logic [31:0] response, output bit found);
        int start = 0;
        wait (!busy);
        busy = 1;
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        @(negedge ring_clk);
        while (!ring_rst_n || release_edges < 2)
            @(negedge ring_clk);
        access_resets = ring_resets;
        ring_in_valid = 1;
        ring_in_data = {2'(OP_WRITE), 2'b00, 4'h0, 8'h05};
        @(posedge ring_clk);
        command_time = $realtime;
        @(negedge ring_clk);
        ring_in_data = value;
        for (int i = 0; i < count; i++) begin
            @(negedge ring_clk);
            ring_in_data = {2'(OP_READ), 2'b00, 4'h3, 8'h00};
            @(negedge ring_clk);
            ring_in_data = 16'(i);
        end
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data = '0;
        start = ring_cycles;
        while (ring_cycles - start < 40)
            @(negedge ring_clk);
        found = 0;
        foreach (frames[k])
            if (frames[k].command[11:8] == 4'h0 && frames[k].command[7:0] == 8'h05) begin
                response = frames[k];
                response_time = frame_times[k];
                found = 1;
            end
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        busy = 0;
    endtask

    // A request cut after its command word, as a ring reset upstream leaves it. Whether the slice
    // answers it is not specified, but no frame of one word may follow and the next access works.
    task automatic lone_word_check();
        wait (!busy);
        busy = 1;
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        @(negedge ring_clk);
        while (!ring_rst_n || release_edges < 2)
            @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = {2'(OP_READ), 2'b00, 4'h0, 8'h00};
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data = '0;
        repeat (40)
            @(negedge ring_clk);
        if (frames.size() > 1)
            fail($sformatf("a request of one word gave %0d responses", frames.size()));
        note($sformatf("a request of one word gave %0d responses", frames.size()));
        frames.delete();
        frame_resets.delete();
        frame_times.delete();
        busy = 0;
    endtask

endmodule
