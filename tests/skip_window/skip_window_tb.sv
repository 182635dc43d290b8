// ----------------------------------------------------------------------------
// skip_window_tb.sv  Stage-1 writes at the skip window edges
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module skip_window_tb;

    // ========================================================================
    // Skip windows and tap load, in frame cycles
    // ========================================================================

    localparam int FRAME          = 1024;
    localparam int CAPTURE_DELAY  = 8;
    localparam int BUFFER0_OPEN   = 992;
    localparam int BUFFER0_UPDATE = 772;
    localparam int BUFFER1_OPEN   = 480;
    localparam int BUFFER1_UPDATE = 260;
    localparam int BUFFER0_READ   = 767;
    localparam int BUFFER1_READ   = 255;
    localparam int LOAD_EDGE      = 6;

    // Window edges and the cycles just outside them, then the first capture
    // cycles and the cycles before them
    localparam int TARGETS        = 12;
    localparam int TARGET_FRAME [TARGETS] = '{991, 992, 772, 773, 479, 480, 260, 261, 1023, 0, 511, 512};

    // Each target is aimed at, and one cycle to either side
    localparam int AIMS           = 3 * TARGETS;
    localparam int FIRST_WRITE    = 1500;
    localparam int SPACING        = 900;
    localparam int WINDOW_LENGTH  = 805;
    localparam int MAX_WRITES     = AIMS + 2;
    localparam int MAX_DECISIONS  = 128;
    localparam int WAIT_LIMIT     = 400;
    localparam int MIN_LOADS      = 8;

    // ========================================================================
    // Design
    // ========================================================================

    logic        clk_mod      = 1'b0;
    logic        clk_fe       = 1'b0;
    logic        rst_mod_n    = 1'b0;
    logic        rst_fe_n     = 1'b0;
    logic [31:0] mod_s1_data  = '0;
    logic [31:0] mod_s2_data  = '0;
    logic [31:0] fe_cfg_data  = '0;
    logic        fe_cfg_valid = 1'b0;

    wire  [7:0]  mod_dither;
    wire  [31:0] fe_out_data;
    wire         fe_out_valid;
    wire         fe_cfg_ready;
    wire  [31:0] fe_rsp_data;
    wire         fe_rsp_valid;
    wire  [15:0] scan_out;

    ncf dut (
        .clk_mod      (clk_mod),
        .mod_s1_data  (mod_s1_data),
        .mod_s2_data  (mod_s2_data),
        .mod_dither   (mod_dither),
        .clk_fe       (clk_fe),
        .fe_out_data  (fe_out_data),
        .fe_out_valid (fe_out_valid),
        .fe_cfg_data  (fe_cfg_data),
        .fe_cfg_valid (fe_cfg_valid),
        .fe_cfg_ready (fe_cfg_ready),
        .fe_rsp_data  (fe_rsp_data),
        .fe_rsp_valid (fe_rsp_valid),
        .fe_rsp_ready (1'b1),
        .rst_mod_n    (rst_mod_n),
        .rst_fe_n     (rst_fe_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'b0),
        .scan_out     (scan_out)
    );

    // ========================================================================
    // Clocks, reset and stimulus
    // ========================================================================

    // A shift of +1 or -1 ns moves the clk_fe edges by one clk_mod cycle, so
    // that a write can land in a cycle of either parity.
    real fe_shift = 0.0;

    always #0.5 clk_mod = ~clk_mod;

    initial begin : fe_clock
        real high;
        real low;

        #0.23;
        forever begin
            high = (fe_shift < 0.0) ? 0.5 : 1.0;
            low  = (fe_shift < 0.0) ? 0.5 : 1.0 + fe_shift;
            fe_shift = 0.0;
            clk_fe = 1'b1;
            #(high);
            clk_fe = 1'b0;
            #(low);
        end
    end

    initial begin
        #100.3;
        rst_mod_n = 1'b1;
        rst_fe_n  = 1'b1;
    end

    // Stage 2 within -4 to 3, about 5.5 a sample, so that no block is held
    int unsigned random_state = 32'h5A17C3E9;

    always @(negedge clk_mod) begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        mod_s1_data = random_state;
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        for (int lane = 0; lane < 8; lane++)
            mod_s2_data[4*lane +: 4] = {random_state[4*lane+2], random_state[4*lane +: 3]};
    end

    // ========================================================================
    // Cycle count
    // ========================================================================

    // Input cycle 0 is taken at the fourth edge after rst_mod_n rises, and
    // cycle c is the clk_mod cycle that this edge count starts. Its residual
    // reaches the correlator in cycle c + 8, which is frame cycle c mod 1024.
    int mod_edges = 0;
    int cycle     = -4;
    int failures  = 0;

    always @(posedge clk_mod) begin
        if (rst_mod_n) begin
            mod_edges++;
            cycle = mod_edges - 4;
        end
    end

    function automatic int frame_time(int at_cycle);
        return at_cycle - CAPTURE_DELAY;
    endfunction

    function automatic int frame_cycle(int at_cycle);
        return ((frame_time(at_cycle) % FRAME) + FRAME) % FRAME;
    endfunction

    function automatic void fail(string text);
        failures++;
        $display("SKIP WINDOW EDGES: ERROR %s", text);
    endfunction

    // ========================================================================
    // Skip windows of the specification
    // ========================================================================

    // Decision k is that of block k, buffer k mod 2, with its first input
    // cycle at 512 k
    function automatic int update_time(int k);
        if (k % 2 == 0)
            return (k / 2) * FRAME + BUFFER0_UPDATE;
        return (k / 2 + 1) * FRAME + BUFFER1_UPDATE;
    endfunction

    function automatic int open_time(int k);
        if (k == 0)
            return -1000000;
        if (k % 2 == 0)
            return (k / 2 - 1) * FRAME + BUFFER0_OPEN;
        return (k / 2) * FRAME + BUFFER1_OPEN;
    endfunction

    function automatic int load_time(int k);
        if (k % 2 == 0)
            return (k / 2) * FRAME + BUFFER0_READ + LOAD_EDGE;
        return (k / 2 + 1) * FRAME + BUFFER1_READ + LOAD_EDGE;
    endfunction

    function automatic bit in_window(int k, int at_cycle);
        return frame_time(at_cycle) >= open_time(k) && frame_time(at_cycle) <= update_time(k);
    endfunction

    // ========================================================================
    // Configuration link
    // ========================================================================

    logic [31:0] word_queue   [$];
    int          word_start   [$];
    bit          word_is_data [$];
    bit          ready_seen   = 1'b0;
    bit          valid_seen   = 1'b0;
    logic [31:0] data_seen    = '0;
    int          fe_parity    = -1;
    int          presented_at = -1;
    int          data_cycle   = -1;
    int          data_taken   = 0;
    int          responses    = 0;
    logic [31:0] response     = '0;

    // One step after each clk_fe edge. A word presented here is taken at the
    // next edge when fe_cfg_ready is high.
    initial begin : fe_side
        forever begin
            @(posedge clk_fe);
            #0.2;
            fe_parity = cycle & 1;
            if (fe_cfg_valid && ready_seen) begin
                if (word_is_data[0]) begin
                    data_cycle = presented_at;
                    data_taken++;
                end
                void'(word_queue.pop_front());
                void'(word_start.pop_front());
                void'(word_is_data.pop_front());
            end
            if (valid_seen) begin
                response = data_seen;
                responses++;
            end
            fe_cfg_valid = word_queue.size() > 0 && cycle >= word_start[0];
            fe_cfg_data  = fe_cfg_valid ? word_queue[0] : 32'h0;
            presented_at = cycle;
            ready_seen   = fe_cfg_ready;
            valid_seen   = fe_rsp_valid;
            data_seen    = fe_rsp_data;
        end
    end

    function automatic void queue_word(logic [31:0] word, int start, bit is_data);
        word_queue.push_back(word);
        word_start.push_back(start);
        word_is_data.push_back(is_data);
    endfunction

    // ========================================================================
    // Probes
    // ========================================================================

    // Mid-cycle, the write strobe of the cycle now running and the stage-1
    // registers as the edge just passed left them
    int          strobe_cycle  [$];
    int          strobe_addr   [$];
    int          change_cycle  [$];
    int          load_cycle    [$];
    logic [36:0] stage1_before = '0;
    logic [36:0] stage1_now;
    logic [$bits(dut.u_cancel.u_slice_0.taps)-1:0] taps_before = '0;
    logic [$bits(dut.u_cancel.u_slice_0.taps)-1:0] taps_now;

    always @(negedge clk_mod) begin
        stage1_now = {dut.u_config.s1_delay, dut.u_config.s1_coef};
        taps_now   = dut.u_cancel.u_slice_0.taps;
        if (rst_mod_n && cycle >= 0) begin
            if (stage1_now !== stage1_before)
                change_cycle.push_back(cycle - 1);
            if (taps_now !== taps_before)
                load_cycle.push_back(cycle - 1);
            if (dut.u_config.op_write) begin
                strobe_cycle.push_back(cycle);
                strobe_addr.push_back(int'(dut.u_config.op_address));
            end
        end
        stage1_before = stage1_now;
        taps_before   = taps_now;
    end

    // ========================================================================
    // Test steps
    // ========================================================================

    int latency     [2] = '{-1, -1};
    int write_aim   [MAX_WRITES];
    int write_plan  [MAX_WRITES];
    int write_addr  [MAX_WRITES];
    int write_cycle [MAX_WRITES];
    int write_count = 0;
    int value       [8] = '{0, 0, 0, 0, 64, 0, 0, 0};
    int read_cycle  [MAX_DECISIONS];
    int applied     [MAX_DECISIONS];
    int skipped     [MAX_DECISIONS];
    int reads       = 0;

    task automatic run_to(int target);
        while (cycle < target)
            @(posedge clk_mod);
    endtask

    // The clk_fe edges fall in clk_mod cycles of one parity. A write that
    // needs the other parity shifts clk_fe first.
    task automatic set_parity(int wanted);
        int waited;

        waited = 0;
        while (fe_parity < 0 && waited < 10) begin
            @(posedge clk_fe);
            waited++;
        end
        if (fe_parity == wanted)
            return;
        fe_shift = (fe_parity == 0) ? 1.0 : -1.0;
        repeat (3) @(posedge clk_fe);
        #0.3;
        if (fe_parity != wanted)
            fail($sformatf("clk_fe edges still in cycles of parity %0d in cycle %0d", fe_parity, cycle));
    endtask

    // The stage-1 registers in turn, each written with a new value
    task automatic send_write(int land_cycle, int parity, int present);
        int addr;
        int taken;
        int waited;

        addr = 3 + write_count % 5;
        value[addr] = (addr == 4) ? (value[addr] == 64 ? 63 : 64) : (value[addr] == 0 ? 1 : 0);
        set_parity(parity);
        run_to(present - 4);
        taken = data_taken;
        queue_word({1'b1, 1'b0, 6'b0, 8'd1, 8'b0, addr[7:0]}, present - 2, 1'b0);
        queue_word({1'b0, 31'(value[addr])}, present, 1'b1);
        write_plan[write_count] = land_cycle;
        write_addr[write_count] = addr;
        waited = 0;
        while (data_taken == taken && waited < WAIT_LIMIT) begin
            @(posedge clk_mod);
            waited++;
        end
        run_to(cycle + 40);
        if (data_taken == taken) begin
            fail($sformatf("write for cycle %0d not taken", land_cycle));
        end else if (change_cycle.size() == 0 || change_cycle[$] < data_cycle) begin
            fail($sformatf("write for cycle %0d changed no stage-1 register", land_cycle));
        end else begin
            write_cycle[write_count] = change_cycle[$];
            latency[fe_parity] = change_cycle[$] - data_cycle;
        end
        write_count++;
    endtask

    // UPDATES, [15:0] applied and [30:16] skipped
    task automatic read_updates();
        int seen;
        int waited;

        seen = responses;
        queue_word({1'b1, 1'b1, 6'b0, 8'd1, 8'b0, 8'h09}, cycle, 1'b0);
        waited = 0;
        while (responses == seen && waited < WAIT_LIMIT) begin
            @(posedge clk_mod);
            waited++;
        end
        if (responses == seen) begin
            fail($sformatf("no response to a read of UPDATES in cycle %0d", cycle));
            return;
        end
        read_cycle[reads] = cycle;
        applied[reads]    = int'(response[15:0]);
        skipped[reads]    = int'(response[30:16]);
        reads++;
    endtask

    // Reads fall between decisions, one after each
    task automatic reads_before(int limit);
        while (reads < MAX_DECISIONS && 512 * (reads - 1) + 880 < limit) begin
            run_to(512 * (reads - 1) + 880);
            read_updates();
        end
    endtask

    // ========================================================================
    // Schedule
    // ========================================================================

    // Aims at each target and one cycle to either side, every write far
    // enough from the last that no window holds two
    function automatic void plan_writes();
        int last;
        int aim;
        int land;

        last = FIRST_WRITE - SPACING;
        for (int i = 0; i < AIMS; i++) begin
            aim  = (TARGET_FRAME[i / 3] + i % 3 - 1 + FRAME) % FRAME;
            land = last + SPACING;
            while (frame_cycle(land) != aim)
                land++;
            write_aim[i + 2]  = aim;
            write_plan[i + 2] = land;
            last = land;
        end
    endfunction

    // ========================================================================
    // Verdict
    // ========================================================================

    function automatic string name_of(int addr);
        if (addr == 3)
            return "S1_DELAY";
        return $sformatf("S1_COEF%0d", addr - 4);
    endfunction

    function automatic string blocks_of(int at_cycle);
        string text;
        text = "";
        for (int k = 0; k < MAX_DECISIONS; k++) begin
            if (in_window(k, at_cycle))
                text = {text, (text == "") ? "" : " and ", $sformatf("%0d (buffer %0d)", k, k % 2)};
        end
        return text == "" ? "no block" : text;
    endfunction

    task automatic judge();
        int  decisions;
        int  hits  [TARGETS];
        bit  expect_skip;
        int  step_applied;
        int  step_skipped;
        int  anchored;
        int  k;
        bit  found;
        string missing;

        // Writes, as observed by the write strobe and the register change
        for (int i = 0; i < write_count; i++) begin
            found = 0;
            foreach (strobe_cycle[s]) begin
                if (strobe_cycle[s] == write_cycle[i] && strobe_addr[s] == write_addr[i])
                    found = 1;
            end
            if (!found)
                fail($sformatf("no write strobe of %s in cycle %0d, where its register changed",
                               name_of(write_addr[i]), write_cycle[i]));
            if (i > 2 && write_cycle[i] - write_cycle[i - 1] < WINDOW_LENGTH)
                fail($sformatf("writes in cycles %0d and %0d share a window", write_cycle[i - 1], write_cycle[i]));
            $display("SKIP WINDOW EDGES: %-9s applied in cycle %5d, frame cycle %4d (%s), windows of %s",
                     name_of(write_addr[i]), write_cycle[i], frame_cycle(write_cycle[i]),
                     i < 2 ? "latency" : $sformatf("aimed %0d", write_aim[i]), blocks_of(write_cycle[i]));
        end
        if (strobe_cycle.size() != write_count)
            fail($sformatf("%0d write strobes for %0d writes", strobe_cycle.size(), write_count));

        // Each decision against the rule, from the counts read after it
        decisions = reads - 1;
        for (k = 0; k < decisions; k++) begin
            expect_skip = 0;
            for (int i = 0; i < write_count; i++) begin
                if (in_window(k, write_cycle[i]))
                    expect_skip = 1;
            end
            step_applied = applied[k + 1] - applied[k];
            step_skipped = skipped[k + 1] - skipped[k];
            if (read_cycle[k + 1] <= update_time(k) + CAPTURE_DELAY ||
                (k + 1 < decisions && read_cycle[k + 1] >= update_time(k + 1) + CAPTURE_DELAY))
                fail($sformatf("read after decision %0d in cycle %0d is not between decisions", k, read_cycle[k + 1]));
            if (step_applied + step_skipped != 1)
                fail($sformatf("decision %0d: counts moved by %0d applied and %0d skipped", k, step_applied, step_skipped));
            else if (step_skipped != int'(expect_skip))
                fail($sformatf("decision %0d (buffer %0d) in cycle %0d: %s, expected %s", k, k % 2,
                               update_time(k) + CAPTURE_DELAY, step_skipped == 1 ? "skipped" : "applied",
                               expect_skip ? "skipped" : "applied"));
        end

        // Every change of the slice taps is an applied update's load
        anchored = 0;
        foreach (load_cycle[i]) begin
            found = 0;
            for (k = 0; k < decisions; k++) begin
                if (frame_time(load_cycle[i]) == load_time(k)) begin
                    found = 1;
                    anchored++;
                    if (skipped[k + 1] != skipped[k])
                        fail($sformatf("slice taps changed after skipped decision %0d", k));
                end
            end
            if (!found && load_cycle[i] < update_time(decisions - 1) + CAPTURE_DELAY)
                fail($sformatf("slice taps changed in cycle %0d, at no tap load of the schedule", load_cycle[i] + 1));
        end
        if (anchored < MIN_LOADS)
            fail($sformatf("only %0d tap loads seen in %0d decisions", anchored, decisions));

        // Every target hit exactly
        missing = "";
        for (int t = 0; t < TARGETS; t++) begin
            hits[t] = 0;
            for (int i = 2; i < write_count; i++) begin
                if (frame_cycle(write_cycle[i]) == TARGET_FRAME[t])
                    hits[t]++;
            end
            if (hits[t] == 0)
                missing = {missing, $sformatf(" %0d", TARGET_FRAME[t])};
        end
        if (missing != "")
            fail({"no write landed in frame cycle", missing});
        if (write_count < AIMS + 2 || decisions < 2 * AIMS)
            fail($sformatf("%0d writes and %0d decisions, too few", write_count, decisions));

        if (failures == 0)
            $display("SKIP WINDOW EDGES PASS: %0d writes, %0d decisions, %0d tap loads on time, all %0d edge cycles hit",
                     write_count, decisions, anchored, TARGETS);
        else
            $display("SKIP WINDOW EDGES FAIL: %0d writes, %0d decisions, %0d faults", write_count, decisions, failures);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin : main
        int waited;
        int parity;
        int present;

        plan_writes();

        waited = 0;
        while (!fe_cfg_ready && waited < 2000) begin
            @(posedge clk_fe);
            waited++;
        end
        if (!fe_cfg_ready) begin
            fail("link did not open");
            $finish;
        end

        // Latency of each clk_fe parity, in block 0's window alone
        write_plan[0] = 150;
        send_write(150, 0, 150);
        write_plan[1] = 300;
        send_write(300, 1, 300);
        if (latency[0] < 0 || latency[1] < 0) begin
            judge();
            $finish;
        end
        reads_before(500);

        // Writes, each from the clk_fe parity that can land it
        for (int i = 2; i < AIMS + 2; i++) begin
            parity = ((write_plan[i] - latency[1]) & 1) == 1 ? 1 : 0;
            present = write_plan[i] - latency[parity];
            reads_before(present - 60);
            send_write(write_plan[i], parity, present);
        end

        // Decisions up to two past the last write's windows
        reads_before(write_plan[AIMS + 1] + 2 * WINDOW_LENGTH);
        judge();
        $finish;
    end

    initial begin : watchdog
        #200000.0;
        $display("SKIP WINDOW EDGES FAIL: watchdog, run did not finish");
        $finish;
    end

endmodule
