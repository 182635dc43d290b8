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
    //   edge 2  four products per tap and for the control sum, carry-save
    //   edge 3  accumulators hold the block's sums, carry-save
    //   edge 4  step g = acc - acc_c resolved and coarsely shifted
    //   edge 5  central register updated, in frame cycle 772 or 260
    //   edge 6  slice tap registers loaded
    reg  buffer0_accumulating;
    reg  accumulate_first;
    reg  correction_sample;
    reg  resolve_enable;
    reg  decision;
    wire block_valid;
    wire accumulate_enable;

    assign block_valid       = frame[9] | buffer1_ready;
    assign accumulate_enable = buffer0_accumulating | buffer1_ready;

    // The correction takes the central taps in frame cycle 224 or 736. That
    // lies in the block's capture and before the other buffer's update loads
    // the central register (frame cycle 260 or 772), so it sees the taps that
    // filtered the block's last input cycle. A commit that moves them in
    // between falls within the block's skip window. The last tap's term is in
    // place at the end of frame cycle 227 + TAPS, before the block's first
    // accumulation in frame cycle 259 or 771.
    always @(posedge clk) begin
        if (rst) begin
            buffer0_accumulating <= 1'b0;
            accumulate_first     <= 1'b0;
            correction_sample    <= 1'b0;
            resolve_enable       <= 1'b0;
            decision             <= 1'b0;
        end else begin
            buffer0_accumulating <= (frame == 10'd258) | (buffer0_accumulating & (frame != 10'd770));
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
    localparam [10:0] FIRST_USED = TAPS - 1;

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

    // Window position j holds the sample j places before lane 3. The control
    // sum pairs each stage-2 sample with the residual one sample earlier,
    // which for lane 0 is lane 3 of the previous read word. At a block's
    // first word that is sample 2047 of the word before, already masked.
    reg  [4*(TAPS-1)-1:0] history;
    wire [4*(TAPS+3)-1:0] window;
    reg  [11:0]           previous_residual;
    wire [47:0]           control_residual;

    assign window           = {history, newest_s2};
    assign control_residual = {used_residual[35:0], previous_residual};

    always @(posedge clk) begin
        if (rst) begin
            history           <= {4*(TAPS-1){1'b0}};
            previous_residual <= 12'd0;
        end else begin
            history           <= window[4*(TAPS-1)-1:0];
            previous_residual <= used_residual[47:36];
        end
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
    // Taps
    // ------------------------------------------------------------------------

    // Each tap holds a copy of mu taken from the tap before it, so that no
    // register drives all shifters. A new mu reaches the last tap TAPS cycles
    // late, which only an update already skipped for that change could see.
    reg [5*TAPS-1:0] tap_mu;

    always @(posedge clk) begin
        if (rst)
            tap_mu <= {5*TAPS{1'b0}};
        else
            tap_mu <= {tap_mu[5*TAPS-6:0], mu};
    end

    // ------------------------------------------------------------------------
    // Control sum
    // ------------------------------------------------------------------------

    // acc_c = sum of e[n] s2[n+1], built like a tap on window positions 0
    // to 3 with the residual one sample late
    wire [27:0] control_sum;
    wire [27:0] control_carry;

    ncf_corr_accumulator u_control (
        .clk              (clk),
        .rst              (rst),
        .accumulate_clk   (accumulate_clk),
        .residual         (control_residual),
        .booth            (booth[0 +: 24]),
        .accumulate_first (accumulate_first),
        .start_offset     (28'd0),
        .accumulate_sum   (control_sum),
        .accumulate_carry (control_carry)
    );

    // ------------------------------------------------------------------------
    // Stage-2 noise correction
    // ------------------------------------------------------------------------

    reg  [TAPS*22-1:0] central;
    wire [TAPS*14-1:0] central_rounded;
    wire [TAPS*18-1:0] correction;

    ncf_corr_correction #(
        .TAPS (TAPS)
    ) u_correction (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .sample     (correction_sample),
        .taps       (central_rounded),
        .correction (correction)
    );

    // ------------------------------------------------------------------------
    // Taps
    // ------------------------------------------------------------------------

    wire [TAPS*22-1:0] updated;

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            ncf_corr_tap u_tap (
                .clk              (clk),
                .rst              (rst),
                .accumulate_clk   (accumulate_clk),
                .resolve_clk      (resolve_clk),
                .residual         (used_residual),
                .booth            (booth[6*tap +: 24]),
                .accumulate_first (accumulate_first),
                .correction       (correction[18*tap +: 18]),
                .control_sum      (control_sum),
                .control_carry    (control_carry),
                .mu               (tap_mu[5*tap +: 5]),
                .tap              (central[22*tap +: 22]),
                .updated_tap      (updated[22*tap +: 22])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Update decision
    // ------------------------------------------------------------------------

    // Disturbances from 32 cycles before each buffer's first capture cycle
    // on, which covers the pins-to-correlator delay, the commit broadcast and
    // the stage-1 delay line. Before the first clear after reset the window
    // starts at reset.
    reg buffer0_disturbed;
    reg buffer1_disturbed;

    always @(posedge clk) begin
        if (rst) begin
            buffer0_disturbed <= 1'b0;
            buffer1_disturbed <= 1'b0;
        end else begin
            buffer0_disturbed <= disturb | (buffer0_disturbed & (frame != 10'd992));
            buffer1_disturbed <= disturb | (buffer1_disturbed & (frame != 10'd480));
        end
    end

    // The decision in frame cycle 772 is buffer 0's, in 260 buffer 1's
    wire disturbed;
    wire apply;
    wire skip;
    wire central_load;

    assign disturbed    = disturb | (frame[9] ? buffer0_disturbed : buffer1_disturbed);
    assign apply        = decision & ~freeze & ~disturbed;
    assign skip         = decision & (freeze | disturbed);
    assign central_load = apply | commit;

    // ------------------------------------------------------------------------
    // Central tap register and broadcast
    // ------------------------------------------------------------------------

    wire central_clk;

    ncf_clock_gate u_central_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (central_load),
        .test_enable (scan_en),
        .gated_clk   (central_clk)
    );

    // The central register keeps 8 fraction bits below each tap and holds the
    // tap plus half its LSB, so its top 14 bits are the tap rounded. Reset and
    // a commit set the fraction to that half.
    wire [TAPS*22-1:0] reset_central;
    wire [TAPS*22-1:0] committed;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_central
            assign reset_central[22*tap +: 22]   = {14'd0, 8'h80};
            assign committed[22*tap +: 22]       = {stage_taps[14*tap +: 14], 8'h80};
            assign central_rounded[14*tap +: 14] = central[22*tap+8 +: 14];
        end
    endgenerate

    always @(posedge central_clk) begin
        if (rst)
            central <= reset_central;
        else if (commit)
            central <= committed;
        else
            central <= updated;
    end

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

    assign tap_bus      = central_rounded;
    assign central_taps = central_rounded;

endmodule
