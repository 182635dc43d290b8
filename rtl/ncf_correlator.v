// ----------------------------------------------------------------------------
// ncf_correlator.v  LMS correlator and central tap register
// ----------------------------------------------------------------------------

module ncf_correlator #(
    parameter TAPS = 12
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    input  wire [95:0]        corr_residual,
    input  wire [31:0]        corr_s2,
    input  wire               freeze,
    input  wire [4:0]         mu,
    input  wire               disturb,
    input  wire               packet_error,
    input  wire               commit,
    input  wire [TAPS*14-1:0] stage_taps,
    output wire [TAPS*14-1:0] tap_bus,
    output reg                tap_load,
    output wire [TAPS*14-1:0] central_taps,
    output reg                update_applied,
    output reg                update_skipped
);

    // ------------------------------------------------------------------------
    // Frame counter
    // ------------------------------------------------------------------------

    // Input cycle 0 reaches the correlator nine cycles after the last reset
    // edge, so the count starts nine short of a frame.
    localparam [9:0] FRAME_AT_RESET = 10'd1015;

    // Buffer 1 holds a block once its first capture after reset has begun
    reg [9:0] frame;
    reg       buffer1_ready;

    always @(posedge clk) begin
        if (rst) begin
            frame         <= FRAME_AT_RESET;
            buffer1_ready <= 1'b0;
        end else begin
            frame <= frame + 10'd1;
            if (frame == 10'd512)
                buffer1_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Buffers
    // ------------------------------------------------------------------------

    wire [3:0]   sram_enable;
    wire [3:0]   sram_write;
    wire [31:0]  sram_address;
    wire [127:0] write_data;
    wire [127:0] buffer0_read_data;
    wire [127:0] buffer1_read_data;
    wire [63:0]  read_word;

    ncf_corr_buffer_control u_buffer_control (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .frame             (frame),
        .buffer1_ready     (buffer1_ready),
        .corr_residual     (corr_residual),
        .corr_s2           (corr_s2),
        .sram_enable       (sram_enable),
        .sram_write        (sram_write),
        .sram_address      (sram_address),
        .write_data        (write_data),
        .buffer0_read_data (buffer0_read_data),
        .buffer1_read_data (buffer1_read_data),
        .read_word         (read_word)
    );

    // Buffer 0
    ncf_sram_256x32 u_sram_b0_0 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sram_enable[0]),
        .write       (sram_write[0]),
        .address     (sram_address[7:0]),
        .write_data  (write_data[31:0]),
        .read_data   (buffer0_read_data[31:0])
    );

    ncf_sram_256x32 u_sram_b0_1 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sram_enable[0]),
        .write       (sram_write[0]),
        .address     (sram_address[7:0]),
        .write_data  (write_data[63:32]),
        .read_data   (buffer0_read_data[63:32])
    );

    ncf_sram_256x32 u_sram_b0_2 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sram_enable[1]),
        .write       (sram_write[1]),
        .address     (sram_address[15:8]),
        .write_data  (write_data[95:64]),
        .read_data   (buffer0_read_data[95:64])
    );

    ncf_sram_256x32 u_sram_b0_3 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sram_enable[1]),
        .write       (sram_write[1]),
        .address     (sram_address[15:8]),
        .write_data  (write_data[127:96]),
        .read_data   (buffer0_read_data[127:96])
    );

    // Buffer 1
    ncf_sram_256x32 u_sram_b1_0 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sram_enable[2]),
        .write       (sram_write[2]),
        .address     (sram_address[23:16]),
        .write_data  (write_data[31:0]),
        .read_data   (buffer1_read_data[31:0])
    );

    ncf_sram_256x32 u_sram_b1_1 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sram_enable[2]),
        .write       (sram_write[2]),
        .address     (sram_address[23:16]),
        .write_data  (write_data[63:32]),
        .read_data   (buffer1_read_data[63:32])
    );

    ncf_sram_256x32 u_sram_b1_2 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sram_enable[3]),
        .write       (sram_write[3]),
        .address     (sram_address[31:24]),
        .write_data  (write_data[95:64]),
        .read_data   (buffer1_read_data[95:64])
    );

    ncf_sram_256x32 u_sram_b1_3 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sram_enable[3]),
        .write       (sram_write[3]),
        .address     (sram_address[31:24]),
        .write_data  (write_data[127:96]),
        .read_data   (buffer1_read_data[127:96])
    );

    // ------------------------------------------------------------------------
    // Block schedule
    // ------------------------------------------------------------------------

    // Buffer 0 is read in frame cycles 256 to 767 and buffer 1 512 cycles
    // later. The strobes are decoded a cycle ahead, so that each leaves a
    // register before it fans out to every tap. Counted from the edge that
    // issues a block's last read (edge 0, the end of frame cycle 767 or 255):
    //   edge 1  read word registered
    //   edge 2  four products per tap, carry-save, and the four squares
    //   edge 3  partial sums, S + 4 S6 and G, carry-save
    //   edge 4  running step H_k resolved and coarsely shifted, hold decided
    //   edge 5  running sums stepped, in frame cycle 772 or 260
    //   edge 6  taps formed on the way to the slices and loaded
    reg  buffer0_accumulating;
    reg  product_first;
    reg  accumulate_first;
    reg  correction_sample;
    reg  resolve_enable;
    reg  decision;
    wire block_valid;
    wire accumulate_enable;

    assign block_valid       = frame[9] | buffer1_ready;
    assign accumulate_enable = buffer0_accumulating | buffer1_ready;

    // The correction reads the taps in effect from frame cycle 224 or 736 on.
    // That lies in the block's capture and before the other buffer's update
    // loads the central register (frame cycle 260 or 772), so it sees the
    // taps that filtered the block's last input cycle. A commit that moves
    // them in between falls within the block's skip window. The last term is
    // in place at the end of frame cycle 228 + TAPS, before it takes the place
    // of the block's first products in frame cycle 258 or 770.
    always @(posedge clk) begin
        if (rst) begin
            buffer0_accumulating <= 1'b0;
            product_first        <= 1'b0;
            accumulate_first     <= 1'b0;
            correction_sample    <= 1'b0;
            resolve_enable       <= 1'b0;
            decision             <= 1'b0;
        end else begin
            buffer0_accumulating <= (frame == 10'd258) | (buffer0_accumulating & (frame != 10'd770));
            product_first        <= (frame[8:0] == 9'd257);
            accumulate_first     <= (frame[8:0] == 9'd258);
            correction_sample    <= (frame[8:0] == 9'd223);
            resolve_enable       <= (frame[8:0] == 9'd258) & block_valid;
            decision             <= (frame[8:0] == 9'd259) & block_valid;
        end
    end

    // Accumulator and resolve clocks
    wire accumulate_clk;
    wire resolve_clk;

    ncf_clock_gate u_accumulate_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (accumulate_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    ncf_clock_gate u_resolve_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (resolve_enable),
        .test_enable (scan_en),
        .gated_clk   (resolve_clk)
    );

    // ------------------------------------------------------------------------
    // Stage-2 window
    // ------------------------------------------------------------------------

    // Lanes 0 to 3 of the read word, oldest first
    wire [47:0] residual_lanes;
    wire [15:0] newest_s2;

    assign residual_lanes = {read_word[55:44], read_word[43:32], read_word[23:12], read_word[11:0]};
    assign newest_s2      = {read_word[27:24], read_word[31:28], read_word[59:56], read_word[63:60]};

    // Every sum runs over block samples T-1 to 2046, so the residuals of
    // samples 0 to T-2 and 2047 are replaced by 0. The stage-2 samples before
    // a block then meet only these zeros, and the window needs no clear. Read
    // word w of a block (samples 4w to 4w+3) is here in frame cycle 258 + w,
    // and the mask is decoded a cycle ahead.
    localparam integer FIRST_INDEX = TAPS - 1;
    localparam [10:0]  FIRST_USED  = FIRST_INDEX[10:0];

    wire [8:0]  next_word;
    reg  [3:0]  lane_unused;
    wire [47:0] used_residual;

    assign next_word = frame[8:0] - 9'd257;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_mask
            localparam [1:0] LANE = lane;

            wire [10:0] next_sample;

            assign next_sample = {next_word, LANE};

            always @(posedge clk) begin
                if (rst)
                    lane_unused[lane] <= 1'b1;
                else
                    lane_unused[lane] <= (next_sample < FIRST_USED) | (next_sample == 11'd2047);
            end

            assign used_residual[12*lane +: 12] = lane_unused[lane] ? 12'd0 : residual_lanes[12*lane +: 12];
        end
    endgenerate

    // Window position j holds the sample j places before lane 3
    reg  [4*(TAPS-1)-1:0] history;
    wire [4*(TAPS+3)-1:0] window;

    assign window = {history, newest_s2};

    always @(posedge clk) begin
        if (rst)
            history <= {4*(TAPS-1){1'b0}};
        else
            history <= window[4*(TAPS-1)-1:0];
    end

    wire [6*(TAPS+3)-1:0] booth;

    genvar position;
    generate
        for (position = 0; position < TAPS + 3; position = position + 1) begin : g_position
            ncf_booth_encoder u_encoder (
                .sample (window[4*position +: 4]),
                .digits (booth[6*position +: 6])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage-2 noise correction
    // ------------------------------------------------------------------------

    wire [TAPS*14-1:0] taps_in_effect;
    wire [TAPS*18-1:0] correction;

    ncf_corr_correction #(
        .TAPS (TAPS)
    ) u_correction (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .sample     (correction_sample),
        .taps       (taps_in_effect),
        .correction (correction)
    );

    // ------------------------------------------------------------------------
    // Lag products
    // ------------------------------------------------------------------------

    wire [TAPS*18-1:0] product_sum;
    wire [TAPS*18-1:0] product_carry;

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_product
            ncf_corr_product u_product (
                .clk           (clk),
                .rst           (rst),
                .residual      (used_residual),
                .booth         (booth[6*tap +: 24]),
                .product_first (product_first),
                .start_offset  (correction[18*tap +: 18]),
                .product_sum   (product_sum[18*tap +: 18]),
                .product_carry (product_carry[18*tap +: 18])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Block sums
    // ------------------------------------------------------------------------

    wire [(TAPS-1)*37-1:0] partial_sum;
    wire [(TAPS-1)*37-1:0] partial_carry;
    wire [2*37-1:0]        shared_sum;
    wire [2*37-1:0]        shared_carry;
    wire [2*37-1:0]        gain_sum;
    wire [2*37-1:0]        gain_carry;

    ncf_corr_sums #(
        .TAPS (TAPS)
    ) u_sums (
        .rst              (rst),
        .accumulate_clk   (accumulate_clk),
        .accumulate_first (accumulate_first),
        .product_sum      (product_sum),
        .product_carry    (product_carry),
        .partial_sum      (partial_sum),
        .partial_carry    (partial_carry),
        .shared_sum       (shared_sum),
        .shared_carry     (shared_carry),
        .gain_sum         (gain_sum),
        .gain_carry       (gain_carry)
    );

    // ------------------------------------------------------------------------
    // Stage-2 power
    // ------------------------------------------------------------------------

    wire held;

    ncf_corr_power u_power (
        .clk              (clk),
        .rst              (rst),
        .accumulate_clk   (accumulate_clk),
        .resolve_clk      (resolve_clk),
        .samples          ({newest_s2[3:0], newest_s2[7:4], newest_s2[11:8], newest_s2[15:12]}),
        .used             (~lane_unused),
        .accumulate_first (accumulate_first),
        .held             (held)
    );

    // ------------------------------------------------------------------------
    // Update decision
    // ------------------------------------------------------------------------

    // Disturbances from 32 cycles before each buffer's first capture cycle
    // on, which covers the pins-to-correlator delay, the commit broadcast and
    // the stage-1 delay line. Before the first clear after reset the window
    // starts at reset. A standing packet error enters the windows alone, so
    // it counts up to the cycle before the update cycle: the layout's path
    // into the decision has no room for a spare gate.
    reg buffer0_disturbed;
    reg buffer1_disturbed;

    always @(posedge clk) begin
        if (rst) begin
            buffer0_disturbed <= 1'b0;
            buffer1_disturbed <= 1'b0;
        end else begin
            buffer0_disturbed <= disturb | packet_error | (buffer0_disturbed & (frame != 10'd992));
            buffer1_disturbed <= disturb | packet_error | (buffer1_disturbed & (frame != 10'd480));
        end
    end

    // The decision in frame cycle 772 is buffer 0's, in 260 buffer 1's. A
    // held block counts as skipped.
    wire disturbed;
    wire apply;
    wire skip;
    wire central_load;

    assign disturbed    = disturb | (frame[9] ? buffer0_disturbed : buffer1_disturbed);
    assign apply        = decision & ~freeze & ~disturbed & ~held;
    assign skip         = decision & (freeze | disturbed | held);
    assign central_load = apply | commit;

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Acquisition after reset
    reg  [11:0] acquire_count;
    wire        acquiring;
    wire [4:0]  acquire_shift;
    wire [4:0]  shift;

    assign acquiring     = acquire_count != 12'd0;
    assign acquire_shift = (mu > 5'd3) ? mu - 5'd3 : 5'd0;
    assign shift         = acquiring ? acquire_shift : mu;

    always @(posedge clk) begin
        if (rst)
            acquire_count <= 12'd2048;
        else if (commit)
            acquire_count <= 12'd0;
        else if (apply & acquiring)
            acquire_count <= acquire_count - 12'd1;
    end

    // Each tap holds a copy of the shift taken from the tap before it, so
    // that no register drives all shifters. A new shift reaches the last
    // tap TAPS-1 cycles late, which no update can see: the shift changes
    // with a write to MU, a commit or an applied update, and the next update
    // is then skipped or at least 512 cycles away. The copies are held
    // inverted, so that the flip-flops' inverted outputs drive the steps.
    reg  [5*(TAPS-1)-1:0] tap_shift_n;
    wire [5*(TAPS-1)-1:0] tap_shift;

    always @(posedge clk) begin
        if (rst)
            tap_shift_n <= {5*(TAPS-1){1'b1}};
        else
            tap_shift_n <= {tap_shift_n[5*(TAPS-2)-1:0], ~shift};
    end

    assign tap_shift = ~tap_shift_n;

    // ------------------------------------------------------------------------
    // Running steps
    // ------------------------------------------------------------------------

    // H_(T-1) is zero, so the last running sum has no step
    wire [(TAPS-1)*39-1:0] coarse_step;

    generate
        for (tap = 0; tap < TAPS - 1; tap = tap + 1) begin : g_step
            ncf_corr_tap #(
                .TAP  (tap),
                .TAPS (TAPS)
            ) u_tap (
                .rst                   (rst),
                .resolve_clk           (resolve_clk),
                .partial_sum           (partial_sum[37*tap +: 37]),
                .partial_carry         (partial_carry[37*tap +: 37]),
                .shared_sum            (shared_sum[0 +: 37]),
                .shared_carry          (shared_carry[0 +: 37]),
                .shared_inverted_sum   (shared_sum[37 +: 37]),
                .shared_inverted_carry (shared_carry[37 +: 37]),
                .front_sum             (partial_sum[37*5 +: 37]),
                .front_carry           (partial_carry[37*5 +: 37]),
                .gain_sum              (gain_sum[0 +: 37]),
                .gain_carry            (gain_carry[0 +: 37]),
                .gain_inverted_sum     (gain_sum[37 +: 37]),
                .gain_inverted_carry   (gain_carry[37 +: 37]),
                .coarse_shift          (tap_shift[5*tap+3 +: 2]),
                .coarse_step           (coarse_step[39*tap +: 39])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Central register of running sums
    // ------------------------------------------------------------------------

    // A commit loads every R_k with its own tap, 256 w_k + 128, and the
    // running sums are then formed one a cycle from the bottom, R_k adding
    // the whole part of R_(k-1) in its update adder. That keeps an adder
    // chain off the staging registers. While R_k is pending, tap k is its
    // whole part alone, so the committed taps are in effect at once. An
    // update in those cycles is always skipped, since the commit lies in its
    // window.
    reg  [TAPS-1:1]        pending;
    wire [TAPS-1:1]        forming;
    wire [(TAPS-1)*18-1:0] lower_whole;

    assign forming = pending & ~{pending[TAPS-2:1], 1'b0};

    always @(posedge clk) begin
        if (rst)
            pending <= {(TAPS-1){1'b0}};
        else if (commit)
            pending <= {(TAPS-1){1'b1}};
        else
            pending <= pending & {pending[TAPS-2:1], 1'b0};
    end

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_running
            wire [17:0] whole;
            wire [17:0] previous_whole;
            wire [17:0] subtrahend_inverted;
            wire [17:0] committed_whole;
            wire        own_forming;
            wire        load;
            wire        running_clk;

            assign committed_whole = {{4{stage_taps[14*tap+13]}}, stage_taps[14*tap +: 14]};

            if (tap == 0) begin : g_first
                assign own_forming         = 1'b0;
                assign previous_whole      = 18'd0;
                assign subtrahend_inverted = 18'h3FFFF;
            end else begin : g_above
                assign own_forming         = forming[tap];
                assign previous_whole      = lower_whole[18*(tap-1) +: 18];
                assign subtrahend_inverted = ~previous_whole | {18{pending[tap]}};
            end

            ncf_clock_gate u_gate (
                .clk         (clk),
                .rst         (rst),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (running_clk)
            );

            // Last running sum, without a step and with its fraction at 128
            if (tap == TAPS - 1) begin : g_last
                reg [17:0] last_whole;

                assign load  = commit | own_forming;
                assign whole = last_whole;

                always @(posedge running_clk) begin
                    if (rst)
                        last_whole <= 18'd0;
                    else if (commit)
                        last_whole <= committed_whole;
                    else
                        last_whole <= last_whole + previous_whole;
                end
            end else begin : g_stepped
                wire [25:0] next_running;
                reg  [25:0] value;

                assign load  = central_load | own_forming;
                assign whole = value[25:8];

                ncf_tap_update #(
                    .FORMING ((tap == 0) ? 0 : 1)
                ) u_update (
                    .coarse_step    (coarse_step[39*tap +: 39]),
                    .fine_shift     (tap_shift[5*tap +: 3]),
                    .running        (value),
                    .forming        (own_forming),
                    .previous_whole (previous_whole),
                    .updated        (next_running)
                );

                always @(posedge running_clk) begin
                    if (rst)
                        value <= 26'h80;
                    else if (commit)
                        value <= {committed_whole, 8'h80};
                    else
                        value <= next_running;
                end

                assign lower_whole[18*tap +: 18] = whole;
            end

            // Tap in effect, on the way to the slices
            ncf_tap_difference #(
                .FIRST ((tap == 0) ? 1 : 0)
            ) u_difference (
                .whole                   (whole),
                .previous_whole_inverted (subtrahend_inverted),
                .tap                     (taps_in_effect[14*tap +: 14])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            tap_load       <= 1'b0;
            update_applied <= 1'b0;
            update_skipped <= 1'b0;
        end else begin
            tap_load       <= central_load;
            update_applied <= apply;
            update_skipped <= skip;
        end
    end

    assign tap_bus      = taps_in_effect;
    assign central_taps = taps_in_effect;

endmodule
