// ----------------------------------------------------------------------------
// cr2_tb.sv  Packet-error skips at the skip window edges
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cr2_tb;

    // ========================================================================
    // Skip windows, in frame cycles
    // ========================================================================

    // Decision k is made in frame time 772 + 512 k, and its skip window holds
    // the 805 frame times up to and including it. The flag counts in the
    // window up to the cycle before the update cycle only.
    localparam int FRAME          = 1024;
    localparam int CAPTURE_DELAY  = 8;
    localparam int FIRST_UPDATE   = 772;
    localparam int UPDATE_SPACING = 512;
    localparam int WINDOW_LENGTH  = 805;
    localparam int TAPS           = 8;

    // Schedule
    localparam int CASES          = 8;
    localparam int MAX_OPS        = 96;
    localparam int MAX_WORDS      = 512;
    localparam int MAX_DECISIONS  = 160;
    localparam int MAX_CLAIMS     = 256;
    localparam int MAX_EPISODES   = 48;
    localparam int FIRST_READ     = 450;
    localparam int READ_DELAY     = 5;
    localparam int READ_TIME      = 60;
    localparam int OP_LEAD        = 60;
    localparam int EPISODE_GAP    = 150;
    localparam int WAIT_LIMIT     = 400;
    localparam int OPEN_LIMIT     = 2000;
    localparam int NONE           = -1000000;
    localparam int AFTER_RESET    = 4;

    // Output FIFO offset, in clk_fe periods and cycles. Each run moves the
    // clk_fe phase by a whole number of nanoseconds, so the link latency
    // measured at the start still holds afterwards.
    localparam real NOMINAL_PERIOD = 2.0;
    localparam real SLOW_PERIOD    = 2.5;
    localparam int  SLOW_CYCLES    = 60;
    localparam real FAST_PERIOD    = 1.5;
    localparam int  FAST_CYCLES    = 120;
    localparam real FE_RESET_NS    = 10.0;
    localparam real MOD_RESET_NS   = 100.0;

    // Operations on the ports
    localparam int KIND_LATENCY      = 0;
    localparam int KIND_STRAY        = 1;
    localparam int KIND_COUNT0       = 2;
    localparam int KIND_COUNT17      = 3;
    localparam int KIND_CUT          = 4;
    localparam int KIND_CUT_CLEAR    = 5;
    localparam int KIND_WRITE_BAD    = 6;
    localparam int KIND_READ_BAD     = 7;
    localparam int KIND_CLEAR        = 8;
    localparam int KIND_WRITE        = 9;
    localparam int KIND_LINK_RESET   = 10;
    localparam int KIND_LINK_STRAY   = 11;
    localparam int KIND_OFF_RATE     = 12;
    localparam int KIND_MOD_RESET    = 13;

    // Register addresses
    localparam int ADDRESS_ID        = 'h00;
    localparam int ADDRESS_CTRL      = 'h01;
    localparam int ADDRESS_STATUS    = 'h08;
    localparam int ADDRESS_UPDATES   = 'h09;
    localparam int ADDRESS_COMMIT    = 'h0A;
    localparam int ADDRESS_PARAMS    = 'h0B;
    localparam int ADDRESS_UNMAPPED  = 'h0C;
    localparam int ADDRESS_TAP_STAGE = 'h10;
    localparam int ADDRESS_TAP       = 'h20;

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
    // that a word can be presented in a cycle of either parity
    real fe_period = NOMINAL_PERIOD;
    real fe_shift  = 0.0;

    always #0.5 clk_mod = ~clk_mod;

    initial begin : fe_clock
        real high;
        real low;

        #0.23;
        forever begin
            high = (fe_shift < 0.0) ? 0.5 : fe_period / 2.0;
            low  = (fe_shift < 0.0) ? 0.5 : fe_period / 2.0 + fe_shift;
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

    // Each core reset starts an epoch. The cycle after its last reset edge is
    // cycle -1, so that input cycle c reaches the correlator in cycle c + 8,
    // which is frame time c and frame cycle c mod 1024.
    int tick     = 0;
    int base     = 1 << 30;
    int cycle    = -(1 << 30);
    int epoch    = -1;
    bit in_reset = 1'b0;
    int faults [CASES + 1];

    always @(posedge clk_mod) begin
        tick++;
        cycle = tick - base;
    end

    function automatic int frame_time(int at_cycle);
        return at_cycle - CAPTURE_DELAY;
    endfunction

    function automatic int frame_cycle(int at_cycle);
        return ((frame_time(at_cycle) % FRAME) + FRAME) % FRAME;
    endfunction

    function automatic int update_time(int k);
        return FIRST_UPDATE + UPDATE_SPACING * k;
    endfunction

    // The first block's window starts at reset
    function automatic int open_time(int k);
        if (k == 0)
            return NONE;
        return update_time(k) - WINDOW_LENGTH + 1;
    endfunction

    // Cycle of a frame time given against decision k
    function automatic int at(int k, int offset);
        return update_time(k) + offset + CAPTURE_DELAY;
    endfunction

    // A conditional between string literals of unequal length would pad
    function automatic string pick(bit condition, string yes, string no);
        if (condition)
            return yes;
        return no;
    endfunction

    function automatic string case_label(int case_id);
        return pick(case_id == 0, "others", $sformatf("case %0d", case_id));
    endfunction

    function automatic void fail(int case_id, string text);
        faults[case_id]++;
        $display("CR2 EDGES: ERROR %s: %s", case_label(case_id), text);
    endfunction

    // ========================================================================
    // Probes
    // ========================================================================

    // Mid-cycle, so each value is the one that the edge starting the cycle
    // left. The flag's set cycles are those in which STATUS[3] reads 1.
    int          flag_start     [$];
    int          flag_end       [$];
    int          flag_epoch     [$];
    bit          flag_by_reset  [$];
    bit          flag_open      = 1'b0;
    int          rise_epoch     [$];
    int          rise_cycle     [$];
    int          rise_bit       [$];
    int          strobe_epoch   [$];
    int          strobe_cycle   [$];
    int          strobe_addr    [$];
    int          strobe_data    [$];
    bit          strobe_freeze  [$];
    int          decide_epoch   [$];
    int          decide_cycle   [$];
    bit          decide_freeze  [$];
    bit          decide_held    [$];
    int          load_epoch     [$];
    int          load_cycle     [$];
    int          link_epoch     [$];
    int          link_cycle     [$];
    logic [3:0]  status_before  = '0;
    logic        link_before    = 1'b0;
    logic [3:0]  status_now;
    int          last_cycle     = 0;
    int          frame_faults   = 0;

    always @(negedge clk_mod) begin
        if (dut.rst_mod) begin
            if (flag_open) begin
                flag_end.push_back(last_cycle);
                flag_by_reset.push_back(1'b1);
                flag_open = 1'b0;
            end
            in_reset = 1'b1;
        end else begin
            if (in_reset) begin
                epoch++;
                base          = tick + 1;
                cycle         = -1;
                in_reset      = 1'b0;
                status_before = '0;
                link_before   = 1'b0;
            end
            if (epoch >= 0) begin
                status_now = dut.u_config.status;
                if (dut.u_correlator.frame !== 10'(frame_cycle(cycle))) begin
                    if (frame_faults < 4)
                        fail(0, $sformatf("frame counter %0d in cycle %0d of epoch %0d, expected %0d",
                                          dut.u_correlator.frame, cycle, epoch, frame_cycle(cycle)));
                    frame_faults++;
                end
                if (status_now[3] && !flag_open) begin
                    flag_start.push_back(cycle);
                    flag_epoch.push_back(epoch);
                    flag_open = 1'b1;
                end
                if (!status_now[3] && flag_open) begin
                    flag_end.push_back(cycle - 1);
                    flag_by_reset.push_back(1'b0);
                    flag_open = 1'b0;
                end
                for (int b = 0; b < 3; b++) begin
                    if (status_now[b] && !status_before[b]) begin
                        rise_epoch.push_back(epoch);
                        rise_cycle.push_back(cycle);
                        rise_bit.push_back(b);
                    end
                end
                if (dut.u_config.op_write) begin
                    strobe_epoch.push_back(epoch);
                    strobe_cycle.push_back(cycle);
                    strobe_addr.push_back(int'(dut.u_config.op_address));
                    strobe_data.push_back(int'(dut.u_config.op_data));
                    strobe_freeze.push_back(dut.u_config.freeze);
                end
                if (dut.u_correlator.decision) begin
                    decide_epoch.push_back(epoch);
                    decide_cycle.push_back(cycle);
                    decide_freeze.push_back(dut.u_config.freeze);
                    decide_held.push_back(dut.u_correlator.held);
                end
                if (dut.tap_load) begin
                    load_epoch.push_back(epoch);
                    load_cycle.push_back(cycle);
                end
                if (dut.link_reset && !link_before) begin
                    link_epoch.push_back(epoch);
                    link_cycle.push_back(cycle);
                end
                status_before = status_now;
                link_before   = dut.link_reset;
                last_cycle    = cycle;
            end
        end
    end

    // ========================================================================
    // Configuration link
    // ========================================================================

    logic [31:0] word_queue   [$];
    int          word_start   [$];
    int          word_id      [$];
    int          taken_at     [MAX_WORDS];
    int          words        = 0;
    bit          ready_seen   = 1'b0;
    bit          valid_seen   = 1'b0;
    logic [31:0] data_seen    = '0;
    int          fe_parity    = -1;
    int          presented_at = -1;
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
                taken_at[word_id[0]] = presented_at;
                void'(word_queue.pop_front());
                void'(word_start.pop_front());
                void'(word_id.pop_front());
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

    function automatic int queue_word(logic [31:0] word, int start);
        int id;

        id = words % MAX_WORDS;
        words++;
        taken_at[id] = NONE;
        word_queue.push_back(word);
        word_start.push_back(start);
        word_id.push_back(id);
        return id;
    endfunction

    function automatic logic [31:0] header(bit read, int count, int addr);
        return {1'b1, read, 6'b0, 8'(count), 8'b0, 8'(addr)};
    endfunction

    function automatic logic [31:0] data_word(int value);
        return {1'b0, 31'(value)};
    endfunction

    // Words of each packet kind, with their presentation against the aimed
    // word, which is the one the effect is counted from
    logic [31:0] packet_word   [4];
    int          packet_offset [4];
    int          packet_words  = 0;
    int          packet_aimed  = 0;

    function automatic void packet(int kind, int addr, int value);
        packet_words = 0;
        packet_aimed = 0;
        case (kind)
            KIND_STRAY: begin
                packet_word[0] = data_word(0);
                packet_offset[0] = 0;
                packet_words = 1;
            end
            KIND_COUNT0, KIND_COUNT17: begin
                packet_word[0] = header(1'b0, kind == KIND_COUNT0 ? 0 : 17, ADDRESS_STATUS);
                packet_offset[0] = 0;
                packet_words = 1;
            end
            KIND_CUT, KIND_CUT_CLEAR: begin
                packet_word[0] = header(1'b0, 2, ADDRESS_STATUS);
                packet_word[1] = data_word(0);
                packet_word[2] = header(1'b0, 1, ADDRESS_STATUS);
                packet_word[3] = data_word(kind == KIND_CUT_CLEAR ? 8 : 0);
                packet_offset[0] = -4;
                packet_offset[1] = -2;
                packet_offset[2] = 0;
                packet_offset[3] = 2;
                packet_words = 4;
                packet_aimed = 2;
            end
            KIND_READ_BAD: begin
                packet_word[0] = header(1'b1, 1, addr);
                packet_offset[0] = 0;
                packet_words = 1;
            end
            default: begin
                packet_word[0] = header(1'b0, 1, addr);
                packet_word[1] = data_word(value);
                packet_offset[0] = -2;
                packet_offset[1] = 0;
                packet_words = 2;
                packet_aimed = 1;
            end
        endcase
    endfunction

    // Cycles from the aimed word's access to the effect. A parser error sets
    // the flag from the cycle in which a write taken with it would apply, an
    // access error one cycle later and a read one cycle after that.
    function automatic int effect_offset(int kind);
        case (kind)
            KIND_WRITE_BAD: return 1;
            KIND_READ_BAD:  return 2;
            default:        return 0;
        endcase
    endfunction

    function automatic bit is_packet(int kind);
        return kind < KIND_LINK_RESET;
    endfunction

    function automatic bit is_error(int kind);
        return kind >= KIND_STRAY && kind <= KIND_READ_BAD;
    endfunction

    // ========================================================================
    // Plan
    // ========================================================================

    // Operations in time order. The aim is the cycle of the effect: the
    // flag's first set cycle for an error, its last set cycle for a clear,
    // the applied cycle for a write, the start for a reset or clock change.
    int    op_kind     [MAX_OPS];
    int    op_case     [MAX_OPS];
    int    op_addr     [MAX_OPS];
    int    op_value    [MAX_OPS];
    int    op_aim      [MAX_OPS];
    int    op_parity   [MAX_OPS];
    int    op_present  [MAX_OPS];
    int    op_taken    [MAX_OPS];
    int    op_begin    [MAX_OPS];
    int    op_end      [MAX_OPS];
    int    op_response [MAX_OPS];
    int    op_epoch    [MAX_OPS];
    string op_name     [MAX_OPS];
    int    ops = 0;

    // Flag episodes, each with the decisions it is judged on
    int    episode_case   [MAX_EPISODES];
    string episode_name   [MAX_EPISODES];
    int    episode_start  [MAX_EPISODES];
    int    episode_end    [MAX_EPISODES];
    bit    episode_reset  [MAX_EPISODES];
    int    episodes = 0;

    int    claim_case     [MAX_CLAIMS];
    int    claim_episode  [MAX_CLAIMS];
    int    claim_epoch    [MAX_CLAIMS];
    int    claim_decision [MAX_CLAIMS];
    bit    claim_skip     [MAX_CLAIMS];
    int    claim_freeze   [MAX_CLAIMS];
    int    claims = 0;

    int    free_after = FIRST_READ;
    int    case_first [CASES + 1];
    int    case_last  [CASES + 1];

    function automatic int add_op(int case_id, string name, int kind, int addr, int value, int aim);
        op_case[ops]     = case_id;
        op_name[ops]     = name;
        op_kind[ops]     = kind;
        op_addr[ops]     = addr;
        op_value[ops]    = value;
        op_aim[ops]      = aim;
        op_parity[ops]   = -1;
        op_present[ops]  = NONE;
        op_taken[ops]    = NONE;
        op_begin[ops]    = NONE;
        op_end[ops]      = NONE;
        op_response[ops] = NONE;
        op_epoch[ops]    = 0;
        ops++;
        return ops - 1;
    endfunction

    function automatic int add_episode(int case_id, string name, int start, int finish, bit until_reset);
        episode_case[episodes]  = case_id;
        episode_name[episodes]  = name;
        episode_start[episodes] = start;
        episode_end[episodes]   = finish;
        episode_reset[episodes] = until_reset;
        episodes++;
        return episodes - 1;
    endfunction

    function automatic void add_claim(int case_id, int episode, int claim_in, int k, bit skip, int freeze);
        claim_case[claims]     = case_id;
        claim_episode[claims]  = episode;
        claim_epoch[claims]    = claim_in;
        claim_decision[claims] = k;
        claim_skip[claims]     = skip;
        claim_freeze[claims]   = freeze;
        claims++;
    endfunction

    // Outcomes from decision k + first on, S skipped and A applied
    function automatic void add_outcomes(int case_id, int episode, int k, int first, string outcomes);
        for (int j = 0; j < outcomes.len(); j++)
            add_claim(case_id, episode, 0, k + first + j, outcomes.substr(j, j) == "S", -1);
    endfunction

    // The first decision of the buffer asked for whose earliest event falls
    // after the decision that the episode before ended on
    function automatic int anchor_for(int buffer, int first_offset);
        int k;

        k = 1;
        while ((buffer >= 0 && k % 2 != buffer) || update_time(k) + first_offset - OP_LEAD <= free_after)
            k++;
        return k;
    endfunction

    function automatic void close_episode(int k_last, int last_aim);
        int finish;

        finish = update_time(k_last);
        if (frame_time(last_aim) > finish)
            finish = frame_time(last_aim);
        free_after = finish + EPISODE_GAP;
    endfunction

    // An error aimed to set the flag from U + set_offset on, and a clear
    // aimed to leave it set up to U + clear_offset, with U the update of the
    // anchor decision. A link reset can be placed while the flag is set.
    function automatic void episode(int case_id, string name, int buffer, int kind, int addr,
                                    int set_offset, int clear_offset, int link_offset,
                                    int first, string outcomes);
        int k;
        int id;
        int last;

        k = anchor_for(buffer, set_offset);
        id = add_episode(case_id, name, at(k, set_offset), at(k, clear_offset), 1'b0);
        last = add_op(case_id, name, kind, addr, 0, at(k, set_offset));
        if (link_offset != NONE)
            last = add_op(case_id, {name, ", link reset"}, KIND_LINK_RESET, 0, 0, at(k, link_offset));
        if (kind != KIND_CUT_CLEAR)
            last = add_op(case_id, {name, ", clear"}, KIND_CLEAR, ADDRESS_STATUS, 8, at(k, clear_offset));
        add_outcomes(case_id, id, k, first, outcomes);
        close_episode(k + first + outcomes.len() - 1, op_aim[last]);
    endfunction

    function automatic void plan();
        int k;
        int id;
        int last;

        // Link latency of each clk_fe parity, from STATUS writes of 0
        void'(add_op(0, "latency, even cycles", KIND_LATENCY, ADDRESS_STATUS, 0, 150));
        op_parity[0] = 0;
        void'(add_op(0, "latency, odd cycles", KIND_LATENCY, ADDRESS_STATUS, 0, 301));
        op_parity[1] = 1;

        // Case 1, each error source across an update
        case_first[1] = episodes;
        episode(1, "stray data word, link reset while set", -1, KIND_STRAY, 0, -300, 100, -200, 0, "SSA");
        episode(1, "header with a count of 0", -1, KIND_COUNT0, 0, -100, 60, NONE, 0, "SSA");
        episode(1, "header with a count of 17", -1, KIND_COUNT17, 0, -100, 60, NONE, 0, "SSA");
        episode(1, "packet cut short by a header", -1, KIND_CUT, 0, -100, 60, NONE, 0, "SSA");
        episode(1, "write to ID", -1, KIND_WRITE_BAD, ADDRESS_ID, -100, 60, NONE, 0, "SSA");
        episode(1, "write to UPDATES", -1, KIND_WRITE_BAD, ADDRESS_UPDATES, -100, 60, NONE, 0, "SSA");
        episode(1, "write to PARAMS", -1, KIND_WRITE_BAD, ADDRESS_PARAMS, -100, 60, NONE, 0, "SSA");
        episode(1, "write to TAP 0", -1, KIND_WRITE_BAD, ADDRESS_TAP, -100, 60, NONE, 0, "SSA");
        episode(1, "write to unmapped 0x0C", -1, KIND_WRITE_BAD, ADDRESS_UNMAPPED, -100, 60, NONE, 0, "SSA");
        episode(1, "write to TAP_STAGE of tap T", -1, KIND_WRITE_BAD, ADDRESS_TAP_STAGE + TAPS, -100, 60, NONE, 0, "SSA");
        episode(1, "read of unmapped 0x0C", -1, KIND_READ_BAD, ADDRESS_UNMAPPED, -100, 60, NONE, 0, "SSA");
        episode(1, "read of TAP of tap T", -1, KIND_READ_BAD, ADDRESS_TAP + TAPS, -100, 60, NONE, 0, "SSA");
        case_last[1] = episodes;

        // Case 2, set and cleared inside one window, then in an overlap
        case_first[2] = episodes;
        episode(2, "set and cleared in one window", -1, KIND_STRAY, 0, -500, -320, NONE, -1, "ASA");
        episode(2, "set and cleared in an overlap", -1, KIND_COUNT17, 0, -250, -50, NONE, -1, "ASSA");
        case_last[2] = episodes;

        // Case 3, clears in the cycle before a window opens and in its first
        // cycle: frame cycles 991 and 992 for buffer 0, 479 and 480 for buffer 1
        case_first[3] = episodes;
        episode(3, "clear before buffer 0's window", 0, KIND_COUNT0, 0, -950, -805, NONE, -2, "ASA");
        episode(3, "clear in buffer 0's first window cycle", 0, KIND_COUNT0, 0, -950, -804, NONE, -2, "ASSA");
        episode(3, "clear before buffer 1's window", 1, KIND_WRITE_BAD, ADDRESS_PARAMS, -950, -805, NONE, -2, "ASA");
        episode(3, "clear in buffer 1's first window cycle", 1, KIND_WRITE_BAD, ADDRESS_PARAMS, -950, -804, NONE, -2, "ASSA");
        case_last[3] = episodes;

        // Case 4, the flag rising in the last cycle that counts for an update,
        // in the update cycle and one cycle after it
        case_first[4] = episodes;
        episode(4, "flag rising before buffer 0's update cycle", 0, KIND_CUT, 0, -1, 100, NONE, -1, "ASSA");
        episode(4, "flag rising in buffer 0's update cycle", 0, KIND_COUNT0, 0, 0, 100, NONE, -1, "AASA");
        episode(4, "flag rising after buffer 0's update cycle", 0, KIND_STRAY, 0, 1, 100, NONE, -1, "AASA");
        episode(4, "flag rising before buffer 1's update cycle", 1, KIND_WRITE_BAD, ADDRESS_UPDATES, -1, 100, NONE, -1, "ASSA");
        episode(4, "flag rising in buffer 1's update cycle", 1, KIND_READ_BAD, ADDRESS_UNMAPPED, 0, 100, NONE, -1, "AASA");
        episode(4, "flag rising after buffer 1's update cycle", 1, KIND_CUT, 0, 1, 100, NONE, -1, "AASA");
        case_last[4] = episodes;

        // Case 5, three set cycles at each end of both overlaps
        case_first[5] = episodes;
        episode(5, "first cycles of the overlap at frame cycle 480", 0, KIND_CUT_CLEAR, 0, -292, -290, NONE, -1, "ASSA");
        episode(5, "last cycles of the overlap at frame cycle 771", 0, KIND_CUT_CLEAR, 0, -3, -1, NONE, -1, "ASSA");
        episode(5, "first cycles of the overlap at frame cycle 992", 1, KIND_CUT_CLEAR, 0, -292, -290, NONE, -1, "ASSA");
        episode(5, "last cycles of the overlap at frame cycle 259", 1, KIND_CUT_CLEAR, 0, -3, -1, NONE, -1, "ASSA");
        case_last[5] = episodes;

        // Case 6, freeze set while the flag stands. Each CTRL write is a
        // counted write in the window of the decision after it, but the
        // decision between them holds only freeze and the flag.
        case_first[6] = episodes;
        k = anchor_for(-1, -100);
        id = add_episode(6, "flag with freeze", at(k, -100), at(k, 1050), 1'b0);
        void'(add_op(6, "write to ID", KIND_WRITE_BAD, ADDRESS_ID, 0, at(k, -100)));
        void'(add_op(6, "CTRL write setting freeze", KIND_WRITE, ADDRESS_CTRL, 1, at(k, 100)));
        void'(add_op(6, "clear", KIND_CLEAR, ADDRESS_STATUS, 8, at(k, 1050)));
        last = add_op(6, "CTRL write clearing freeze", KIND_WRITE, ADDRESS_CTRL, 0, at(k, 1180));
        add_claim(6, id, 0, k - 1, 1'b0, 0);
        add_claim(6, id, 0, k,     1'b1, 0);
        add_claim(6, id, 0, k + 1, 1'b1, 1);
        add_claim(6, id, 0, k + 2, 1'b1, 1);
        add_claim(6, id, 0, k + 3, 1'b1, 0);
        add_claim(6, id, 0, k + 4, 1'b0, 0);
        close_episode(k + 4, op_aim[last]);
        case_last[6] = episodes;

        // Case 7, the other STATUS bits and link resets, with no flag
        case_first[7] = episodes;
        k = anchor_for(-1, -600);
        id = add_episode(7, "other STATUS bits and link resets", at(k, -600), at(k, 1400), 1'b0);
        void'(add_op(7, "TAP_STAGE write with freeze clear", KIND_WRITE, ADDRESS_TAP_STAGE, 5, at(k, -600)));
        void'(add_op(7, "tap_write_dropped clear", KIND_CLEAR, ADDRESS_STATUS, 1, at(k, -450)));
        void'(add_op(7, "COMMIT write with freeze clear", KIND_WRITE, ADDRESS_COMMIT, 0, at(k, -300)));
        void'(add_op(7, "link reset, then a data word", KIND_LINK_STRAY, 0, 0, at(k, 100)));
        void'(add_op(7, "clk_fe slow, then fast", KIND_OFF_RATE, 0, 0, at(k, 612)));
        void'(add_op(7, "link reset", KIND_LINK_RESET, 0, 0, at(k, 1124)));
        last = add_op(7, "STATUS[2:0] clear", KIND_CLEAR, ADDRESS_STATUS, 7, at(k, 1400));
        for (int j = -1; j <= 4; j++)
            add_claim(7, id, 0, k + j, 1'b0, 0);
        close_episode(k + 4, op_aim[last]);
        case_last[7] = episodes;

        // Case 8, rst_mod_n in buffer 1's window with the flag set, after
        // buffer 0's update, so both window registers hold the flag
        case_first[8] = episodes;
        k = anchor_for(0, -100);
        id = add_episode(8, "flag until rst_mod_n", at(k, -100), NONE, 1'b1);
        void'(add_op(8, "header with a count of 17", KIND_COUNT17, 0, 0, at(k, -100)));
        void'(add_op(8, "rst_mod_n pulse", KIND_MOD_RESET, 0, 0, at(k, 120)));
        add_claim(8, id, 0, k - 1, 1'b0, -1);
        add_claim(8, id, 0, k,     1'b1, -1);
        for (int j = 0; j < AFTER_RESET; j++)
            add_claim(8, id, 1, j, 1'b0, -1);
        case_last[8] = episodes;
    endfunction

    // ========================================================================
    // Test steps
    // ========================================================================

    int latency        [2] = '{NONE, NONE};
    int read_cycle     [2][MAX_DECISIONS];
    int applied        [2][MAX_DECISIONS];
    int skipped        [2][MAX_DECISIONS];
    int reads_of       [2] = '{0, 0};
    int reset_fall     = NONE;

    // Waits look at the cycle count a little after each edge
    task automatic run_to(int target);
        while (cycle < target) begin
            @(posedge clk_mod);
            #0.1;
        end
    endtask

    // The clk_fe edges fall in clk_mod cycles of one parity. A word that
    // needs the other parity shifts clk_fe first.
    task automatic set_parity(int case_id, int wanted);
        int waited;

        waited = 0;
        while (fe_parity < 0 && waited < 10) begin
            @(posedge clk_fe);
            waited++;
        end
        #0.3;
        if (fe_parity == wanted)
            return;
        fe_shift = (fe_parity == 0) ? 1.0 : -1.0;
        repeat (3) @(posedge clk_fe);
        #0.3;
        if (fe_parity != wanted)
            fail(case_id, $sformatf("clk_fe edges still in cycles of parity %0d in cycle %0d", fe_parity, cycle));
    endtask

    // UPDATES, [15:0] applied and [30:16] skipped
    task automatic read_updates();
        int seen;
        int waited;
        int e;
        int index;

        e = epoch;
        index = reads_of[e];
        seen = responses;
        read_cycle[e][index] = cycle;
        void'(queue_word(header(1'b1, 1, ADDRESS_UPDATES), cycle));
        waited = 0;
        while (responses == seen && waited < WAIT_LIMIT) begin
            @(posedge clk_mod);
            waited++;
        end
        if (responses == seen) begin
            fail(0, $sformatf("no response to a read of UPDATES in cycle %0d", cycle));
            return;
        end
        applied[e][index] = int'(response[15:0]);
        skipped[e][index] = int'(response[30:16]);
        reads_of[e]++;
    endtask

    function automatic int read_due(int index);
        if (index == 0)
            return FIRST_READ;
        return update_time(index - 1) + CAPTURE_DELAY + READ_DELAY;
    endfunction

    // One read after each decision, where it ends before the limit
    task automatic reads_before(int limit);
        int e;
        int start;

        e = epoch;
        while (reads_of[e] < MAX_DECISIONS) begin
            start = read_due(reads_of[e]);
            if (start < cycle)
                start = cycle;
            if (start + READ_TIME > limit)
                break;
            run_to(start);
            read_updates();
        end
    endtask

    function automatic int op_start(int i);
        int advance;

        if (!is_packet(op_kind[i]))
            return op_aim[i] - 10;
        advance = latency[0] > latency[1] ? latency[0] : latency[1];
        if (op_kind[i] == KIND_LATENCY)
            advance = 0;
        else
            advance = advance + effect_offset(op_kind[i]);
        return op_aim[i] - advance - 4 - 30;
    endfunction

    task automatic packet_op(int i);
        int parity;
        int present;
        int target;
        int seen;
        int waited;
        int ids [4];

        packet(op_kind[i], op_addr[i], op_value[i]);
        if (op_kind[i] == KIND_LATENCY) begin
            parity  = op_parity[i];
            present = op_aim[i];
        end else begin
            target = op_aim[i] - effect_offset(op_kind[i]);
            parity = -1;
            for (int p = 1; p >= 0; p--) begin
                if (latency[p] != NONE && (((target - latency[p]) % 2) + 2) % 2 == p)
                    parity = p;
            end
            if (parity < 0) begin
                fail(op_case[i], $sformatf("%s: no clk_fe parity lands cycle %0d", op_name[i], op_aim[i]));
                return;
            end
            present = target - latency[parity];
        end
        op_parity[i]  = parity;
        op_present[i] = present;

        set_parity(op_case[i], parity);
        run_to(present + packet_offset[0] - 4);
        seen = responses;
        for (int w = 0; w < packet_words; w++)
            ids[w] = queue_word(packet_word[w], present + packet_offset[w]);
        waited = 0;
        while (taken_at[ids[packet_words - 1]] == NONE && waited < WAIT_LIMIT) begin
            @(posedge clk_mod);
            waited++;
        end
        if (op_kind[i] == KIND_READ_BAD) begin
            while (responses == seen && waited < WAIT_LIMIT) begin
                @(posedge clk_mod);
                waited++;
            end
            if (responses != seen)
                op_response[i] = int'(response);
        end
        run_to(cycle + 40);
        op_taken[i] = taken_at[ids[packet_aimed]];
        if (taken_at[ids[packet_words - 1]] == NONE)
            fail(op_case[i], $sformatf("%s: words not taken from the link", op_name[i]));
        else if (op_taken[i] != present)
            fail(op_case[i], $sformatf("%s: aimed word presented in cycle %0d, planned %0d",
                                       op_name[i], op_taken[i], present));

        // The STATUS write of 0 changes nothing, so its strobe times the link
        if (op_kind[i] == KIND_LATENCY) begin
            for (int s = strobe_cycle.size() - 1; s >= 0; s--) begin
                if (strobe_epoch[s] == epoch && strobe_addr[s] == ADDRESS_STATUS && strobe_cycle[s] > op_taken[i]) begin
                    latency[parity] = strobe_cycle[s] - op_taken[i];
                    break;
                end
            end
            if (latency[parity] == NONE)
                fail(0, $sformatf("no write strobe for the latency write of parity %0d", parity));
        end
    endtask

    task automatic link_reset_op(int i);
        int waited;
        int id;

        rst_fe_n = 1'b0;
        #(FE_RESET_NS);
        rst_fe_n = 1'b1;
        waited = 0;
        while (!fe_cfg_ready && waited < OPEN_LIMIT) begin
            @(posedge clk_fe);
            waited++;
        end
        if (!fe_cfg_ready) begin
            fail(op_case[i], $sformatf("%s: link did not open again", op_name[i]));
            return;
        end

        // The parser drops data words until a header, without the flag
        if (op_kind[i] == KIND_LINK_STRAY) begin
            id = queue_word(data_word(0), cycle);
            waited = 0;
            while (taken_at[id] == NONE && waited < WAIT_LIMIT) begin
                @(posedge clk_mod);
                waited++;
            end
            op_taken[i] = taken_at[id];
            if (op_taken[i] == NONE)
                fail(op_case[i], $sformatf("%s: data word not taken after the link reset", op_name[i]));
        end
        run_to(cycle + 40);
    endtask

    task automatic off_rate_op();
        fe_period = SLOW_PERIOD;
        repeat (SLOW_CYCLES) @(posedge clk_fe);
        fe_period = FAST_PERIOD;
        repeat (FAST_CYCLES) @(posedge clk_fe);
        fe_period = NOMINAL_PERIOD;
        repeat (4) @(posedge clk_fe);
    endtask

    task automatic mod_reset_op(int i);
        int waited;
        int old_epoch;

        old_epoch   = epoch;
        reset_fall  = cycle;
        rst_mod_n   = 1'b0;
        #(MOD_RESET_NS);
        rst_mod_n = 1'b1;
        waited = 0;
        while (epoch == old_epoch && waited < OPEN_LIMIT) begin
            @(posedge clk_mod);
            waited++;
        end
        waited = 0;
        while (!fe_cfg_ready && waited < OPEN_LIMIT) begin
            @(posedge clk_fe);
            waited++;
        end
        if (epoch == old_epoch || !fe_cfg_ready)
            fail(op_case[i], $sformatf("%s: no new epoch or link closed after the reset", op_name[i]));
        #0.3;
    endtask

    task automatic run_op(int i);
        if (cycle > op_start(i))
            fail(op_case[i], $sformatf("%s: started late, in cycle %0d for %0d", op_name[i], cycle, op_start(i)));
        op_epoch[i] = epoch;
        if (is_packet(op_kind[i])) begin
            packet_op(i);
            op_begin[i] = op_present[i];
        end else begin
            run_to(op_aim[i]);
            op_begin[i] = cycle;
            case (op_kind[i])
                KIND_OFF_RATE:  off_rate_op();
                KIND_MOD_RESET: mod_reset_op(i);
                default:        link_reset_op(i);
            endcase
        end
        op_end[i] = cycle;
    endtask

    // ========================================================================
    // Rule of the specification
    // ========================================================================

    function automatic bit counted(int s);
        int addr;

        addr = strobe_addr[s];
        if (addr >= ADDRESS_CTRL && addr <= 7)
            return 1'b1;
        if ((addr >= ADDRESS_TAP_STAGE && addr < ADDRESS_TAP_STAGE + TAPS) || addr == ADDRESS_COMMIT)
            return strobe_freeze[s];
        return 1'b0;
    endfunction

    function automatic int decision_record(int e, int k);
        foreach (decide_cycle[d]) begin
            if (decide_epoch[d] == e && decide_cycle[d] == update_time(k) + CAPTURE_DELAY)
                return d;
        end
        return -1;
    endfunction

    // Skipped for freeze in the update cycle, a held block, a counted write
    // in the window or a set flag in the window before the update cycle
    function automatic bit rule_skip(int e, int k, output string reason, output bit flagged);
        int  first;
        int  last;
        int  d;

        reason  = "";
        flagged = 1'b0;
        first   = open_time(k);
        last    = update_time(k);
        foreach (flag_start[f]) begin
            if (flag_epoch[f] == e && f < flag_end.size() &&
                frame_time(flag_start[f]) <= last - 1 && frame_time(flag_end[f]) >= first)
                flagged = 1'b1;
        end
        if (flag_open && flag_epoch[flag_start.size() - 1] == e &&
            frame_time(flag_start[flag_start.size() - 1]) <= last - 1)
            flagged = 1'b1;
        if (flagged)
            reason = "flag";
        foreach (strobe_cycle[s]) begin
            if (strobe_epoch[s] == e && counted(s) &&
                frame_time(strobe_cycle[s]) >= first && frame_time(strobe_cycle[s]) <= last) begin
                reason = {reason, pick(reason == "", "", ", "), "write"};
                break;
            end
        end
        d = decision_record(e, k);
        if (d >= 0 && decide_freeze[d])
            reason = {reason, pick(reason == "", "", ", "), "freeze"};
        if (d >= 0 && decide_held[d])
            reason = {reason, pick(reason == "", "", ", "), "held"};
        return reason != "";
    endfunction

    // ========================================================================
    // Verdict
    // ========================================================================

    function automatic string outcome(bit skip);
        return pick(skip, "S", "A");
    endfunction

    function automatic bit rise_in(int b, int e, int first, int last);
        foreach (rise_cycle[r]) begin
            if (rise_bit[r] == b && rise_epoch[r] == e && rise_cycle[r] >= first && rise_cycle[r] <= last)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit strobe_at(int e, int at_cycle, int addr);
        foreach (strobe_cycle[s]) begin
            if (strobe_epoch[s] == e && strobe_cycle[s] == at_cycle && strobe_addr[s] == addr)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit link_reset_in(int e, int first, int last);
        foreach (link_cycle[l]) begin
            if (link_epoch[l] == e && link_cycle[l] >= first && link_cycle[l] <= last)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic judge();
        int    decisions      [2];
        bit    measured_skip  [2][MAX_DECISIONS];
        bit    measured       [2][MAX_DECISIONS];
        bit    rule           [2][MAX_DECISIONS];
        bit    flagged        [2][MAX_DECISIONS];
        bit    claimed        [2][MAX_DECISIONS];
        int    owner          [2][MAX_DECISIONS];
        string reason;
        string text;
        bit    flag_hit;
        bit    matched;
        int    step_applied;
        int    step_skipped;
        int    e;
        int    k;
        int    d;
        int    free_count;
        int    skip_count;
        int    case_claims    [CASES + 1];
        int    case_skips     [CASES + 1];

        if (flag_open) begin
            flag_end.push_back(last_cycle);
            flag_by_reset.push_back(1'b0);
            flag_open = 1'b0;
        end

        // A fault of a claimed decision goes to the case that claims it
        for (e = 0; e < 2; e++) begin
            for (k = 0; k < MAX_DECISIONS; k++)
                owner[e][k] = 0;
        end
        for (int c = 0; c < claims; c++) begin
            if (claim_decision[c] >= 0 && claim_decision[c] < MAX_DECISIONS)
                owner[claim_epoch[c]][claim_decision[c]] = claim_case[c];
        end

        // Decisions, from the counts read after each
        for (e = 0; e < 2; e++) begin
            decisions[e] = reads_of[e] > 0 ? reads_of[e] - 1 : 0;
            if (reads_of[e] > 0 && (applied[e][0] != 0 || skipped[e][0] != 0))
                fail(e == 0 ? 0 : 8, $sformatf("epoch %0d: UPDATES read %0d applied and %0d skipped before its first decision",
                                            e, applied[e][0], skipped[e][0]));
            for (k = 0; k < decisions[e]; k++) begin
                measured[e][k] = 1'b0;
                claimed[e][k]  = 1'b0;
                if (read_cycle[e][k + 1] <= update_time(k) + CAPTURE_DELAY ||
                    read_cycle[e][k + 1] + READ_TIME >= update_time(k + 1) + CAPTURE_DELAY)
                    fail(0, $sformatf("epoch %0d: read after decision %0d in cycle %0d is not between decisions",
                                      e, k, read_cycle[e][k + 1]));
                step_applied = applied[e][k + 1] - applied[e][k];
                step_skipped = skipped[e][k + 1] - skipped[e][k];
                rule[e][k] = rule_skip(e, k, reason, flagged[e][k]);
                if (step_applied + step_skipped != 1) begin
                    fail(owner[e][k], $sformatf("epoch %0d: decision %0d moved the counts by %0d applied and %0d skipped",
                                      e, k, step_applied, step_skipped));
                    continue;
                end
                measured[e][k]      = 1'b1;
                measured_skip[e][k] = step_skipped == 1;
                d = decision_record(e, k);
                if (d < 0)
                    fail(0, $sformatf("epoch %0d: no decision strobe in cycle %0d for decision %0d",
                                      e, update_time(k) + CAPTURE_DELAY, k));
                matched = 1'b0;
                foreach (load_cycle[l]) begin
                    if (load_epoch[l] == e && load_cycle[l] == update_time(k) + CAPTURE_DELAY + 1)
                        matched = 1'b1;
                end
                if (matched == measured_skip[e][k])
                    fail(0, $sformatf("epoch %0d: decision %0d counted %s but the tap load %s",
                                      e, k, pick(measured_skip[e][k], "skipped", "applied"),
                                      pick(matched, "came", "did not come")));
            end
        end

        // Every tap load belongs to an applied decision
        foreach (load_cycle[l]) begin
            e = load_epoch[l];
            k = (frame_time(load_cycle[l]) - 1 - FIRST_UPDATE) / UPDATE_SPACING;
            if (frame_time(load_cycle[l]) - 1 != update_time(k) && load_cycle[l] < update_time(decisions[e]) + CAPTURE_DELAY)
                fail(0, $sformatf("epoch %0d: slice taps loaded in cycle %0d, at no decision", e, load_cycle[l]));
        end

        // Operations landed where aimed
        for (int i = 0; i < ops; i++) begin
            if (op_begin[i] == NONE) begin
                fail(op_case[i], $sformatf("%s: not run", op_name[i]));
                continue;
            end
            if (op_kind[i] == KIND_CLEAR || op_kind[i] == KIND_WRITE) begin
                if (!strobe_at(op_epoch[i], op_aim[i], op_addr[i]))
                    fail(op_case[i], $sformatf("%s: no write strobe in cycle %0d (frame cycle %0d)",
                                               op_name[i], op_aim[i], frame_cycle(op_aim[i])));
            end
            if (op_kind[i] == KIND_READ_BAD && op_response[i] != 0)
                fail(op_case[i], $sformatf("%s: returned %0d, expected 0", op_name[i], op_response[i]));
            if (op_kind[i] == KIND_WRITE && op_case[i] == 7) begin
                if (!rise_in(0, op_epoch[i], op_aim[i] + 1, op_aim[i] + 1))
                    fail(7, $sformatf("%s: tap_write_dropped did not rise in cycle %0d", op_name[i], op_aim[i] + 1));
                else
                    $display("CR2 EDGES: case 7 %s: write dropped in cycle %0d, tap_write_dropped set",
                             op_name[i], op_aim[i]);
            end
            if (op_kind[i] == KIND_LINK_RESET || op_kind[i] == KIND_LINK_STRAY) begin
                if (!link_reset_in(op_epoch[i], op_begin[i], op_end[i]))
                    fail(op_case[i], $sformatf("%s: no link reset seen in cycles %0d to %0d",
                                               op_name[i], op_begin[i], op_end[i]));
                else
                    $display("CR2 EDGES: %s %s: rst_fe_n in cycle %0d, link open again by cycle %0d%s",
                             case_label(op_case[i]), op_name[i], op_begin[i], op_end[i],
                             pick(op_kind[i] == KIND_LINK_STRAY,
                                  $sformatf(", data word presented in cycle %0d", op_taken[i]), ""));
            end
            if (op_kind[i] == KIND_OFF_RATE) begin
                if (!rise_in(1, op_epoch[i], op_begin[i], op_end[i] + 200))
                    fail(7, "out_overflow not made from the ports by the slow clk_fe run");
                if (!rise_in(2, op_epoch[i], op_begin[i], op_end[i] + 200))
                    fail(7, "out_underflow not made from the ports by the fast clk_fe run");
                if (rise_in(1, op_epoch[i], op_begin[i], op_end[i] + 200) && rise_in(2, op_epoch[i], op_begin[i], op_end[i] + 200))
                    $display("CR2 EDGES: case 7 %s: cycles %0d to %0d, out_overflow and out_underflow set",
                             op_name[i], op_begin[i], op_end[i]);
            end
        end
        if (reset_fall == NONE)
            fail(8, "rst_mod_n pulse not applied");

        // Flag episodes against the flag's observed set cycles
        for (int p = 0; p < episodes; p++) begin
            matched = 1'b0;
            foreach (flag_start[f]) begin
                if (flag_epoch[f] == 0 && flag_start[f] == episode_start[p]) begin
                    matched = episode_reset[p] ? (flag_by_reset[f] && flag_end[f] >= reset_fall - 1)
                                               : (!flag_by_reset[f] && flag_end[f] == episode_end[p]);
                    text = $sformatf("flag set in cycles %0d to %0d (frame cycles %0d to %0d%s)",
                                     flag_start[f], flag_end[f], frame_cycle(flag_start[f]),
                                     frame_cycle(flag_end[f]), pick(flag_by_reset[f], ", then reset", ""));
                end
            end
            if (episode_case[p] == 7) begin
                matched = 1'b1;
                foreach (flag_start[f]) begin
                    if (flag_epoch[f] == 0 && flag_start[f] <= episode_end[p] + WINDOW_LENGTH &&
                        flag_end[f] >= episode_start[p] - WINDOW_LENGTH)
                        matched = 1'b0;
                end
                if (!matched) begin
                    fail(7, "packet_error set during the case");
                    continue;
                end
                text = "packet_error never set";
            end else if (!matched) begin
                fail(episode_case[p], $sformatf("%s: flag aimed at cycles %0d to %0d (frame cycles %0d to %0d) did not land",
                                                episode_name[p], episode_start[p], episode_end[p],
                                                frame_cycle(episode_start[p]),
                                                episode_reset[p] ? -1 : frame_cycle(episode_end[p])));
                continue;
            end
            text = {text, ", decisions"};
            for (int c = 0; c < claims; c++) begin
                if (claim_episode[c] == p) begin
                    e = claim_epoch[c];
                    k = claim_decision[c];
                    reason = "?";
                    if (k >= 0 && k < decisions[e] && measured[e][k])
                        reason = outcome(measured_skip[e][k]);
                    text = {text, $sformatf(" %s%0d %s", pick(e == 0, "", "after reset "), k, reason)};
                end
            end
            $display("CR2 EDGES: %s %s: %s", case_label(episode_case[p]), episode_name[p], text);
        end

        // No set cycle that no episode aimed at
        foreach (flag_start[f]) begin
            matched = 1'b0;
            for (int p = 0; p < episodes; p++) begin
                if (flag_epoch[f] == 0 && flag_start[f] == episode_start[p])
                    matched = 1'b1;
            end
            if (!matched)
                fail(flag_epoch[f] == 1 ? 8 : 0, $sformatf("epoch %0d: flag set in cycles %0d to %0d, where no error was aimed",
                                                          flag_epoch[f], flag_start[f], flag_end[f]));
        end

        // Each claimed decision: as intended, as the rule gives on what was
        // observed, and freeze where the case needs it
        for (int c = 0; c <= CASES; c++) begin
            case_claims[c] = 0;
            case_skips[c]  = 0;
        end
        for (int c = 0; c < claims; c++) begin
            e = claim_epoch[c];
            k = claim_decision[c];
            if (k < 0 || k >= decisions[e] || !measured[e][k]) begin
                fail(claim_case[c], $sformatf("epoch %0d: decision %0d has no single count", e, k));
                continue;
            end
            claimed[e][k] = 1'b1;
            case_claims[claim_case[c]]++;
            if (measured_skip[e][k])
                case_skips[claim_case[c]]++;
            void'(rule_skip(e, k, reason, flag_hit));
            if (measured_skip[e][k] != claim_skip[c])
                fail(claim_case[c], $sformatf("%s: decision %s%0d (buffer %0d) in cycle %0d %s, expected %s%s",
                                              episode_name[claim_episode[c]], pick(e == 0, "", "after reset "), k, k % 2,
                                              update_time(k) + CAPTURE_DELAY,
                                              pick(measured_skip[e][k], "skipped", "applied"),
                                              pick(claim_skip[c], "skipped", "applied"),
                                              pick(reason == "", "", $sformatf(" (%s)", reason))));
            if (rule[e][k] != claim_skip[c])
                fail(claim_case[c], $sformatf("%s: decision %0d planned %s but the observed events give %s%s",
                                              episode_name[claim_episode[c]], k,
                                              pick(claim_skip[c], "skipped", "applied"),
                                              pick(rule[e][k], "skipped", "applied"),
                                              pick(reason == "", "", $sformatf(" (%s)", reason))));
            d = decision_record(e, k);
            if (claim_freeze[c] >= 0 && d >= 0 && int'(decide_freeze[d]) != claim_freeze[c])
                fail(claim_case[c], $sformatf("decision %0d: freeze %0d in its update cycle, planned %0d",
                                              k, decide_freeze[d], claim_freeze[c]));
        end

        // Every other decision as the rule gives, and every decision with
        // no flag, write, freeze or hold applied
        free_count = 0;
        skip_count = 0;
        for (e = 0; e < 2; e++) begin
            for (k = 0; k < decisions[e]; k++) begin
                if (!measured[e][k])
                    continue;
                void'(rule_skip(e, k, reason, flag_hit));
                if (flag_hit && !claimed[e][k])
                    fail(0, $sformatf("epoch %0d: decision %0d holds the flag but no case judges it", e, k));
                if (reason == "") begin
                    free_count++;
                    if (measured_skip[e][k])
                        fail(0, $sformatf("epoch %0d: decision %0d skipped with no counted flag cycle, write, freeze or hold", e, k));
                end else if (!claimed[e][k]) begin
                    skip_count++;
                    if (!measured_skip[e][k])
                        fail(0, $sformatf("epoch %0d: decision %0d applied, the rule skips it (%s)", e, k, reason));
                end
            end
        end

        // Case 8, nothing of the flag after the reset
        if (decisions[1] < AFTER_RESET)
            fail(8, $sformatf("only %0d decisions after the reset", decisions[1]));

        // Verdict lines
        for (int c = 1; c <= CASES; c++) begin
            text = $sformatf("%0d %s, %0d decisions judged, %0d skipped",
                             case_last[c] - case_first[c], pick(case_last[c] - case_first[c] == 1, "episode", "episodes"),
                             case_claims[c], case_skips[c]);
            if (faults[c] == 0)
                $display("CR2 EDGES case %0d: PASS, %s", c, text);
            else
                $display("CR2 EDGES case %0d: FAIL, %0d faults, %s", c, faults[c], text);
        end
        text = $sformatf("%0d decisions without flag, write or freeze all applied, latency %0d and %0d cycles",
                         free_count, latency[0], latency[1]);
        if (faults[0] == 0)
            $display("CR2 EDGES others: PASS, %s", text);
        else
            $display("CR2 EDGES others: FAIL, %0d faults, %s", faults[0], text);

        text = "";
        for (int c = 0; c <= CASES; c++) begin
            if (faults[c] != 0)
                text = {text, pick(text == "", "", " "), pick(c == 0, "others", $sformatf("%0d", c))};
        end
        if (text == "")
            $display("CR2 EDGES PASS: %0d cases, %0d and %0d decisions, %0d flag episodes landed",
                     CASES, decisions[0], decisions[1], episodes);
        else
            $display("CR2 EDGES FAIL: cases %s failed, %0d and %0d decisions", text, decisions[0], decisions[1]);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin : main
        int waited;

        for (int c = 0; c <= CASES; c++)
            faults[c] = 0;
        plan();
        for (int i = 1; i < ops; i++) begin
            if (op_aim[i] <= op_aim[i - 1] && op_kind[i] != KIND_MOD_RESET)
                fail(0, $sformatf("operations %0d and %0d out of order", i - 1, i));
        end

        waited = 0;
        while ((epoch < 0 || !fe_cfg_ready) && waited < OPEN_LIMIT) begin
            @(posedge clk_fe);
            waited++;
        end
        if (epoch < 0 || !fe_cfg_ready) begin
            $display("CR2 EDGES FAIL: link did not open after reset");
            $finish;
        end

        for (int i = 0; i < ops; i++) begin
            if (i >= 2 && (latency[0] == NONE || latency[1] == NONE)) begin
                $display("CR2 EDGES FAIL: link latency not measured");
                $finish;
            end
            reads_before(op_start(i));
            run_op(i);
        end
        reads_before(update_time(AFTER_RESET) + CAPTURE_DELAY);
        judge();
        $finish;
    end

    initial begin : watchdog
        #400000.0;
        $display("CR2 EDGES FAIL: watchdog, run did not finish");
        $finish;
    end

endmodule
