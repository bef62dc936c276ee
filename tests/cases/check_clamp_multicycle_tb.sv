// Idle region outputs around every change of the clamp register, on the RTL or the final netlist
`timescale 1ns/1ps
module check_clamp_multicycle_tb;
    import ilv_ref_model_pkg::*;

    localparam bit [5:0] REG_CTRL = 6'h00;
    localparam bit [5:0] REG_BIST = 6'h01;
    localparam bit [5:0] REG_DROPPED = 6'h04;
    localparam int EXECUTE = 1;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    always #0.4545 clk = ~clk;
    initial begin
        #3.3;
        forever #5 reg_clk = ~reg_clk;
    end

    reg          rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg  [3:0]   req_valid = 4'd0;
    reg  [191:0] req_addr = 192'd0;
    reg  [3:0]   load_ready = 4'd0;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [5:0]   reg_addr = 6'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    reg  [7:0]   mem_req_ready = 8'd0;
    reg  [7:0]   mem_rsp_valid = 8'd0;
    reg  [511:0] mem_rsp_data = 512'd0;
    reg  [71:0]  mem_rsp_tag = 72'd0;

    wire [3:0]   req_ready;
    wire [3:0]   load_valid;
    wire [255:0] load_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [15:0]  scan_out;
    wire [7:0]   mem_req_valid;
    wire [255:0] mem_req_row;
    wire [71:0]  mem_req_tag;
    wire [7:0]   mem_rsp_ready;

    shimmy_ilv dut (
        .clk(clk), .rst_n(rst_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_addr(req_addr),
        .load_valid(load_valid), .load_ready(load_ready), .load_data(load_data),
        .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_ack(reg_ack),
        .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
        .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
        .mem_req_valid(mem_req_valid), .mem_req_ready(mem_req_ready), .mem_req_row(mem_req_row),
        .mem_req_tag(mem_req_tag), .mem_rsp_valid(mem_rsp_valid), .mem_rsp_ready(mem_rsp_ready),
        .mem_rsp_data(mem_rsp_data), .mem_rsp_tag(mem_rsp_tag)
    );

    // Clamp register, mode, sequencer state and the region's outputs ahead of the clamps
`ifdef NETLIST
    `include "clamp_multicycle_probes.svh"
`else
    localparam int CLAMPS = 1;
    wire         clamp_open = dut.u_csr.clamp_open;
    wire         mode_eight = dut.u_csr.eight_banks;
    wire [3:0]   csr_state = dut.u_csr.state;
    wire [3:0]   region_credit = dut.sw_credit_return;
    wire [3:0]   region_req_valid = dut.sw_mem_req_valid;
    wire [3:0]   region_rsp_ready = dut.sw_mem_rsp_ready;
    wire [$bits(dut.sw_entry_valid)-1:0] region_entry_valid_bits = dut.sw_entry_valid;
    wire         clamp_gate_enable = dut.clamp_enable;
`endif
    wire         region_entry_valid = |region_entry_valid_bits;

    int errors = 0;
    longint cycle = 0;
    string first_error = "";
    string first_window_error = "";

    task automatic fail(string message);
        errors++;
        if (first_error == "")
            first_error = $sformatf("%s (cycle %0d)", message, cycle);
        if (errors <= 10)
            $display("FAIL clamp_multicycle: %s (cycle %0d)", message, cycle);
    endtask

    // Traffic state
    bit         running = 1'b0;
    bit         traffic_on = 1'b0;
    bit         switch_busy = 1'b0;
    bit         eight_banks = 1'b0;
    bit [12:0]  high_bits;
    bit [63:0]  expected[4][$];
    longint     accepted[4] = '{default: 0};
    longint     delivered[4] = '{default: 0};
    longint     loads = 0;

    typedef struct {
        longint due;
        bit [8:0] tag;
        bit [63:0] data;
    } channel_return;

    channel_return pending[8][$];
    channel_return unowed[8][$];
    bit unowed_in_flight[8] = '{default: 1'b0};
    bit [3:0] req_taken = '0;
    bit [7:0] rsp_taken = '0;
    int unowed_taken = 0;

    // +window_returns also offers unowed returns on channels 7..4 around every change of the
    // clamps and in BIST runs, which release 1.3 holds off and releases 1.0 to 1.2 take
    bit window_returns = 1'b0;
    bit keep_last = 1'b0;
    bit release_last = 1'b0;
    int window_offered = 0;
    int window_withdrawn = 0;
    int accesses_of_kind[3] = '{default: 0};

    // The window is the cycle that ends at the edge where the clamp register
    // changes and the cycle after it, whose capture the multicycle path moves.
    logic  clamp_last = 1'b0;
    string busy_last = "";
    bit    ready_last = 1'b0;
    int    clamp_changes = 0;
    int    ready_offered = 0;

    // Region outputs in use during the cycle that ends at this edge
    function automatic string region_busy();
        string busy;
        busy = "";
        if ($isunknown({clamp_open, region_req_valid, region_rsp_ready, region_credit, region_entry_valid, mem_rsp_valid[7:4]}))
            busy = {busy, " unknown region output or return valid,"};
        if (region_req_valid != 4'd0 || mem_req_valid[7:4] != 4'd0)
            busy = {busy, $sformatf(" request valid on channels 7..4 (region %b, port %b),", region_req_valid, mem_req_valid[7:4])};
        if (region_entry_valid)
            busy = {busy, $sformatf(" return entries of channels 7..4 offered to the crossbar (%b),", region_entry_valid_bits)};
        if (region_credit != 4'd0)
            busy = {busy, $sformatf(" credit returned by banks 7..4 (%b),", region_credit)};
        if ((mem_rsp_valid[7:4] & region_rsp_ready) != 4'd0 || (mem_rsp_valid[7:4] & mem_rsp_ready[7:4]) != 4'd0)
            busy = {busy, $sformatf(" return taken on channels 7..4 (valid %b, region ready %b, port ready %b),",
                                    mem_rsp_valid[7:4], region_rsp_ready, mem_rsp_ready[7:4])};
        if (csr_state == EXECUTE)
            busy = {busy, " register read data loaded while BIST pass bits settle,"};
        if (scan_en !== 1'b0)
            busy = {busy, " scan_en high,"};
        if (busy != "")
            busy = busy.substr(0, busy.len() - 2);
        return busy;
    endfunction

    task automatic window_fail(string message);
        if (first_window_error == "")
            first_window_error = $sformatf("%s (cycle %0d)", message, cycle);
        fail(message);
    endtask

    // The probes must be the clamp register and the region's outputs: every clamp gate follows
    // the register, the clamped request valid and return ready match the ports, and each probe
    // toggles during the run
    int       probe_errors = 0;
    bit [3:0] credit_seen = '0;
    bit [3:0] req_valid_seen = '0;
    bit [3:0] rsp_ready_seen[2] = '{default: '0};
    bit [$bits(region_entry_valid_bits)-1:0] entry_valid_seen = '0;
    int       execute_entries = 0;
    int       accesses = 0;
    logic [3:0] state_last = 4'd0;

    task automatic check_probes();
        if (scan_en === 1'b0 && clamp_gate_enable !== {CLAMPS{clamp_open}} && probe_errors++ < 3)
            fail($sformatf("clamp gate enables differ from the clamp register (%b)", clamp_open));
        if ((mem_req_valid[7:4] !== (region_req_valid & {4{clamp_open}}) ||
             mem_rsp_ready[7:4] !== (region_rsp_ready & {4{clamp_open}})) && probe_errors++ < 3)
            fail($sformatf("ports of channels 7..4 (request valid %b, return ready %b) differ from the clamped region outputs (%b, %b)",
                           mem_req_valid[7:4], mem_rsp_ready[7:4], region_req_valid, region_rsp_ready));
        credit_seen |= region_credit;
        req_valid_seen |= region_req_valid;
        rsp_ready_seen[0] |= ~region_rsp_ready;
        rsp_ready_seen[1] |= region_rsp_ready;
        entry_valid_seen |= region_entry_valid_bits;
        if (csr_state == EXECUTE && state_last != EXECUTE)
            execute_entries++;
        state_last = csr_state;
    endtask

    // Checks and port models just before every rising edge, where the netlist's flops have not
    // yet switched, so both variants see the values of the cycle that ends at the edge
    event sample;
    always @(negedge clk) begin
        #0.4;
        -> sample;
    end

    always @(sample) begin
        string busy;
        cycle++;
        if (running) begin
            check_probes();
            busy = region_busy();
            if (clamp_open !== clamp_last) begin
                clamp_changes++;
                if (busy_last != "")
                    window_fail($sformatf("clamp_open %b to %b, cycle before the change:%s", clamp_last, clamp_open, busy_last));
                if (busy != "")
                    window_fail($sformatf("clamp_open %b to %b, cycle after the change:%s", clamp_last, clamp_open, busy));

                // After the clamps close, the region's return ready stays high
                // for that cycle. No return is taken because a drained channel
                // owes nothing, so we count it and let it pass.
                if (ready_last || region_rsp_ready != 4'd0)
                    ready_offered++;
            end
            busy_last = busy;
            ready_last = region_rsp_ready != 4'd0;
            clamp_last = clamp_open;
            sample_ports();
        end
    end

    always @(negedge clk)
        if (running)
            drive_ports();

    task automatic sample_ports();
        bit [2:0] bank;
        bit [31:0] row;
        bit [63:0] data;
        bit [8:0] tag;

        for (int lane = 0; lane < 4; lane++) begin
            if (req_valid[lane] && req_ready[lane]) begin
                bank = bank_of(req_addr[lane*48 +: 48], mode_eight);
                row = row_of(req_addr[lane*48 +: 48], mode_eight);
                expected[lane].push_back(channel_word(bank, row));
                accepted[lane]++;
                req_taken[lane] = 1'b1;
            end
            if (load_valid[lane] && load_ready[lane]) begin
                data = load_data[lane*64 +: 64];
                if (expected[lane].size() == 0)
                    fail($sformatf("lane %0d delivered a load that was never accepted", lane));
                else if (data !== expected[lane].pop_front())
                    fail($sformatf("lane %0d load %0d data %016h is wrong", lane, delivered[lane], data));
                delivered[lane]++;
                loads++;
            end
        end

        for (int channel = 0; channel < 8; channel++) begin
            if (mem_req_valid[channel] && mem_req_ready[channel]) begin
                row = mem_req_row[channel*32 +: 32];
                tag = mem_req_tag[channel*9 +: 9];
                pending[channel].push_back('{due: cycle + $urandom_range(60, 3), tag: tag,
                                             data: channel_word(3'(channel), row)});
            end
            if (mem_rsp_valid[channel] && mem_rsp_ready[channel]) begin
                if (unowed_in_flight[channel])
                    unowed_taken++;
                unowed_in_flight[channel] = 1'b0;
                rsp_taken[channel] = 1'b1;
            end
        end
    endtask

    // Unowed returns: a slot midway through the free part of the ring, or the
    // slot delivered last. Both are dropped, and neither is reissued for at
    // least 28 allocations.

    function automatic channel_return unowed_return();
        int lane;
        bit [6:0] slot;
        lane = $urandom_range(3);
        if ($urandom_range(1) == 0 || delivered[lane] == 0)
            slot = 7'(accepted[lane] + (126 - (accepted[lane] - delivered[lane])) / 2);
        else
            slot = 7'(delivered[lane] - 1);
        return '{due: 0, tag: {2'(lane), slot}, data: {$urandom, $urandom}};
    endfunction

    function automatic bit unowed_safe();
        for (int lane = 0; lane < 4; lane++)
            if (accepted[lane] - delivered[lane] > 70)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic drive_ports();
        int choice;
        int due_count;

        for (int lane = 0; lane < 4; lane++) begin
            if (req_taken[lane])
                req_valid[lane] = 1'b0;
            req_taken[lane] = 1'b0;
            if (!req_valid[lane] && traffic_on && $urandom_range(99) < 85) begin
                req_addr[lane*48 +: 48] = {high_bits, $urandom, 3'($urandom)};
                req_valid[lane] = 1'b1;
            end
            load_ready[lane] = ($urandom_range(99) < 85 || release_last) && !(keep_last && expected[lane].size() <= 1);
        end

        for (int channel = 0; channel < 8; channel++) begin
            mem_req_ready[channel] = $urandom_range(99) < 85;
            if (rsp_taken[channel])
                mem_rsp_valid[channel] = 1'b0;
            rsp_taken[channel] = 1'b0;

            // The interface forbids unowed returns, so they are kept out of a
            // switch: the clamp timing rests on that rule. The window variant
            // offers them there on purpose.
            if (channel >= 4 && eight_banks && !switch_busy && unowed[channel].size() == 0
                && unowed_safe() && $urandom_range(999) < 8)
                unowed[channel].push_back(unowed_return());
            if (switch_busy && !window_returns)
                unowed[channel].delete();

            if (!mem_rsp_valid[channel] && $urandom_range(99) < 90) begin
                if (unowed[channel].size() > 0) begin
                    mem_rsp_tag[channel*9 +: 9] = unowed[channel][0].tag;
                    mem_rsp_data[channel*64 +: 64] = unowed[channel][0].data;
                    mem_rsp_valid[channel] = 1'b1;
                    unowed_in_flight[channel] = 1'b1;
                    void'(unowed[channel].pop_front());
                end else if (pending[channel].size() > 0) begin
                    due_count = 0;
                    for (int i = 0; i < pending[channel].size(); i++)
                        if (pending[channel][i].due <= cycle)
                            due_count++;
                    if (due_count > 0) begin
                        choice = $urandom_range(due_count - 1);
                        for (int i = 0; i < pending[channel].size(); i++)
                            if (pending[channel][i].due <= cycle) begin
                                if (choice == 0) begin
                                    mem_rsp_tag[channel*9 +: 9] = pending[channel][i].tag;
                                    mem_rsp_data[channel*64 +: 64] = pending[channel][i].data;
                                    mem_rsp_valid[channel] = 1'b1;
                                    unowed_in_flight[channel] = 1'b0;
                                    pending[channel].delete(i);
                                    break;
                                end
                                choice--;
                            end
                    end
                end
            end
        end
    endtask

    // Register master
    task automatic reg_access(bit write, bit [5:0] addr, bit [31:0] data, output bit [31:0] rdata);
        int waited;
        @(negedge reg_clk);
        reg_write = write;
        reg_addr = addr;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < 2000);
        accesses++;
        if (reg_ack !== 1'b1)
            fail($sformatf("no reg_ack for register %02h (sequencer state %0d, %0d loads delivered)", addr, csr_state, loads));
        rdata = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < 100);
    endtask

    // Window returns. Every lane keeps its last load until step 0 of an access, so the slice
    // drains a fixed number of cycles after it, and each of channels 7..4 starts a train of
    // unowed returns at its own step. The steps move by one from one access of a kind to the
    // next, so that over the run the trains start at every offset from before the drain to after
    // the change of the clamps.
    localparam int TRAIN = 12;

    function automatic bit last_loads_waiting();
        if (req_ready != 4'd0)
            return 1'b0;
        for (int lane = 0; lane < 4; lane++)
            if (expected[lane].size() > 1 || (expected[lane].size() == 1 && load_valid[lane] !== 1'b1))
                return 1'b0;
        return 1'b1;
    endfunction

    // kind 0 closes the clamps, 1 opens them, 2 is a BIST run
    task automatic window_trains(int kind);
        int first;
        int waited;

        first = (kind == 1 ? 8 : -4) + accesses_of_kind[kind] % 6;
        accesses_of_kind[kind]++;
        keep_last = 1'b1;
        wait (reg_req === 1'b1);
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!last_loads_waiting() && waited < 4000);
        if (waited >= 4000)
            fail("request port not closed with only the kept loads waiting");
        repeat (4) @(posedge clk);
        for (int step = first < 0 ? first : 0; step <= first + 18; step++) begin
            keep_last = step < 0;
            release_last = step >= 0 && step < 3;
            for (int channel = 4; channel < 8; channel++)
                if (step == first + 6 * (channel - 4))
                    for (int i = 0; i < TRAIN; i++) begin
                        unowed[channel].push_back(unowed_return());
                        window_offered++;
                    end
            @(posedge clk);
        end
        keep_last = 1'b0;
        release_last = 1'b0;
    endtask

    // In four-bank mode the board powers channels 7..4 down, which withdraws what they offered
    task automatic withdraw_region_returns();
        for (int channel = 4; channel < 8; channel++) begin
            window_withdrawn += unowed[channel].size() + int'(mem_rsp_valid[channel] && unowed_in_flight[channel]);
            unowed[channel].delete();
            if (unowed_in_flight[channel])
                mem_rsp_valid[channel] = 1'b0;
            unowed_in_flight[channel] = 1'b0;
        end
    endtask

    task automatic window_access(bit [5:0] addr, bit [31:0] data, int kind);
        bit [31:0] unused;
        if (window_returns)
            fork
                reg_access(1'b1, addr, data, unused);
                window_trains(kind);
            join
        else
            reg_access(1'b1, addr, data, unused);
    endtask

    task automatic switch_mode(bit eight);
        switch_busy = 1'b1;
        window_access(REG_CTRL, {31'd0, eight}, eight ? 1 : 0);
        eight_banks = eight;
        if (window_returns && !eight_banks)
            withdraw_region_returns();
        switch_busy = 1'b0;
    endtask

    task automatic start_bist();
        switch_busy = 1'b1;
        window_access(REG_BIST, 32'd1, 2);
        if (window_returns && !eight_banks)
            withdraw_region_returns();
        switch_busy = 1'b0;
    endtask

    task automatic traffic(int cycles);
        traffic_on = 1'b1;
        repeat (cycles) @(posedge clk);
    endtask

    initial begin
        bit [31:0] dropped;
        int seed;
        longint outstanding;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        window_returns = $test$plusargs("window_returns");
        void'($urandom(seed));
        high_bits = 13'($urandom);

        // Power-on reset of both domains
        #1.0;
        repeat (3) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
        clamp_last = clamp_open;
        running = 1'b1;

        // Switches both ways and BIST in both modes, all under traffic
        for (int round = 0; round < 6; round++) begin
            traffic(150 + $urandom_range(150));
            fork
                switch_mode(1'b1);
                traffic(40);
            join
            traffic(200 + $urandom_range(200));
            if (round % 2 == 0)
                start_bist();
            traffic(100 + $urandom_range(100));
            fork
                switch_mode(1'b0);
                traffic(40);
            join
            traffic(100 + $urandom_range(100));
            if (round % 2 == 1)
                start_bist();
        end

        // Drain and read the drop count
        traffic_on = 1'b0;
        repeat (600) @(posedge clk);
        outstanding = 0;
        for (int lane = 0; lane < 4; lane++)
            outstanding += expected[lane].size();
        if (outstanding != 0)
            fail($sformatf("%0d loads not delivered", outstanding));
        reg_access(1'b0, REG_DROPPED, 32'd0, dropped);
        if (dropped != 32'(unowed_taken))
            fail($sformatf("DROPPED reads %0d, %0d unowed returns were taken", dropped, unowed_taken));

        if (clamp_changes < 12)
            fail($sformatf("only %0d changes of the clamp register", clamp_changes));
        if (unowed_taken == 0)
            fail("no unowed return was taken on channels 7..4");
        if (credit_seen != 4'hf || req_valid_seen != 4'hf || rsp_ready_seen[0] != 4'hf || rsp_ready_seen[1] != 4'hf
            || ~entry_valid_seen != '0)
            fail($sformatf("region probes that never toggled: credit %b, request valid %b, return ready low %b and high %b, entry valid %b",
                           ~credit_seen, ~req_valid_seen, ~rsp_ready_seen[0], ~rsp_ready_seen[1], ~entry_valid_seen));
        if (execute_entries != accesses)
            fail($sformatf("sequencer entered EXECUTE %0d times in %0d register accesses", execute_entries, accesses));
        if (window_returns && window_offered - window_withdrawn == 0)
            fail("no unowed return offered around a change of the clamps was taken");
        if (errors == 0 && window_returns)
            $display("PASS clamp_multicycle: %0d changes of the clamp register with the region idle (%0d with its return ready high and no return), %0d loads, %0d unowed returns dropped, %0d offered around the changes and in BIST runs (%0d withdrawn in four-bank mode)",
                     clamp_changes, ready_offered, loads, unowed_taken, window_offered, window_withdrawn);
        else if (errors == 0)
            $display("PASS clamp_multicycle: %0d changes of the clamp register with the region idle (%0d with its return ready high and no return), %0d loads, %0d unowed returns dropped",
                     clamp_changes, ready_offered, loads, unowed_taken);
        else if (first_window_error != "")
            $display("FAIL clamp_multicycle: region in use at a change of the clamp register, first %s, %0d errors in all",
                     first_window_error, errors);
        else
            $display("FAIL clamp_multicycle: %0d errors, first %s", errors, first_error);
        $finish;
    end

endmodule
