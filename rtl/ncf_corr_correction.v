// ----------------------------------------------------------------------------
// ncf_corr_correction.v  Stage-2 noise correction term of each tap
// ----------------------------------------------------------------------------

module ncf_corr_correction #(
    parameter TAPS = 12
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    input  wire               sample,
    input  wire [TAPS*14-1:0] taps,
    output wire [TAPS*18-1:0] correction
);

    // The term floor((m q_k + 512) / 1024) is constant through a block, so
    // one serial unit forms it for tap 0 to TAPS-1 in turn, a tap a cycle
    // through four register stages.

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Tap read_index of the taps in effect is read in each cycle from the
    // sample on, and indices TAPS to TAPS+2 read zero. The taps cannot change
    // before the last read (frame cycle 223 + TAPS at most), because the
    // other buffer's update lands in frame cycle 260 or 772 and a commit in
    // between lies in the block's skip window.
    localparam integer LAST_INDEX = TAPS + 2;
    localparam [4:0]   LAST_READ  = LAST_INDEX[4:0];

    reg  [4:0] read_index;
    reg        pair_valid;
    reg        difference_valid;
    wire       reading;
    wire       busy;

    assign reading = sample | (read_index != 5'd0);

    always @(posedge clk) begin
        if (rst) begin
            read_index       <= 5'd0;
            pair_valid       <= 1'b0;
            difference_valid <= 1'b0;
        end else begin
            if (reading)
                read_index <= (read_index == LAST_READ) ? 5'd0 : read_index + 5'd1;
            pair_valid       <= (read_index > 5'd2);
            difference_valid <= pair_valid;
        end
    end

    assign busy = reading | pair_valid;

    wire unit_clk;
    wire result_clk;

    ncf_clock_gate u_unit_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    ncf_clock_gate u_result_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (difference_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // ------------------------------------------------------------------------
    // Tap window
    // ------------------------------------------------------------------------

    // The read tap is registered, since it comes through the tap
    // differences, and then enters a four-deep window, cleared at the
    // sample. With j = k + 3 the fetched tap and the window hold v_(k+2)
    // down to v_(k-2), and taps outside 0 to TAPS-1 are zero.
    reg  [13:0] read_tap;
    reg  [13:0] fetched;
    reg  [55:0] window;
    integer     tap_index;

    always @* begin
        read_tap = 14'd0;
        for (tap_index = 0; tap_index < TAPS; tap_index = tap_index + 1) begin
            if (read_index == tap_index[4:0])
                read_tap = taps[14*tap_index +: 14];
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            fetched <= 14'd0;
            window  <= 56'd0;
        end else begin
            fetched <= read_tap;
            if (sample)
                window <= 56'd0;
            else
                window <= {window[41:0], fetched};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: pair sums of q_k
    // ------------------------------------------------------------------------

    wire [13:0] far_before;
    wire [13:0] near_before;
    wire [13:0] centre_next;
    wire [13:0] near_after;
    wire [13:0] far_after;
    wire [14:0] outer_next;
    wire [14:0] inner_next;

    assign far_before  = window[42 +: 14];
    assign near_before = window[28 +: 14];
    assign centre_next = window[14 +: 14];
    assign near_after  = window[0 +: 14];
    assign far_after   = fetched;

    ncf_prefix_adder #(.WIDTH(15)) u_outer (
        .a        ({far_before[13], far_before}),
        .b        ({far_after[13], far_after}),
        .carry_in (1'b0),
        .sum      (outer_next)
    );

    ncf_prefix_adder #(.WIDTH(15)) u_inner (
        .a        ({near_before[13], near_before}),
        .b        ({near_after[13], near_after}),
        .carry_in (1'b0),
        .sum      (inner_next)
    );

    reg [14:0] outer;
    reg [14:0] inner;
    reg [13:0] centre;

    always @(posedge unit_clk) begin
        if (rst) begin
            outer  <= 15'd0;
            inner  <= 15'd0;
            centre <= 14'd0;
        end else begin
            outer  <= outer_next;
            inner  <= inner_next;
            centre <= centre_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: q_k
    // ------------------------------------------------------------------------

    // q_k = outer - 4 inner + 6 centre fits 18 bits. The negated row is
    // inverted, and its +1 is the adder's carry in.
    wire [17:0] outer_row;
    wire [17:0] centre4_row;
    wire [17:0] centre2_row;
    wire [17:0] inner_row;

    assign outer_row   = {{3{outer[14]}}, outer};
    assign centre4_row = {{2{centre[13]}}, centre, 2'd0};
    assign centre2_row = {{3{centre[13]}}, centre, 1'd0};
    assign inner_row   = ~{{1{inner[14]}}, inner, 2'd0};

    wire [2*18-1:0] difference_rows;
    wire [17:0]     difference_next;

    ncf_csa_tree #(.WIDTH(18), .ROWS(4), .OUT_ROWS(2)) u_difference_tree (
        .rows_in  ({inner_row, centre2_row, centre4_row, outer_row}),
        .rows_out (difference_rows)
    );

    ncf_prefix_adder #(.WIDTH(18)) u_difference (
        .a        (difference_rows[0 +: 18]),
        .b        (difference_rows[18 +: 18]),
        .carry_in (1'b1),
        .sum      (difference_next)
    );

    reg [17:0] difference;

    always @(posedge unit_clk) begin
        if (rst)
            difference <= 18'd0;
        else
            difference <= difference_next;
    end

    // ------------------------------------------------------------------------
    // Stage 3: floor((m q_k + 512) / 1024) into the taps' start values
    // ------------------------------------------------------------------------

    // m = round((2048 - TAPS) / 3), 680 at 8 taps, is added as one shifted
    // row of q_k for each of its set bits, at most six from 8 to 16 taps.
    // m q_k + 512 stays within 2^27.
    localparam MULTIPLIER = (2 * (2048 - TAPS) + 3) / 6;

    function integer set_bits;
        input integer value;
        integer position;
        begin
            set_bits = 0;
            for (position = 0; position < 10; position = position + 1) begin
                if (value[position])
                    set_bits = set_bits + 1;
            end
        end
    endfunction

    // Position of set bit number index, counted from bit 0
    function integer set_bit_position;
        input integer value;
        input integer index;
        integer position;
        integer count;
        begin
            set_bit_position = 0;
            count            = 0;
            for (position = 0; position < 10; position = position + 1) begin
                if (value[position]) begin
                    if (count == index)
                        set_bit_position = position;
                    count = count + 1;
                end
            end
        end
    endfunction

    localparam ROWS = set_bits(MULTIPLIER) + 1;

    wire [27:0]        extended;
    wire [ROWS*28-1:0] multiple_rows;
    wire [2*28-1:0]    product_rows;

    assign extended               = {{10{difference[17]}}, difference};
    assign multiple_rows[0 +: 28] = 28'd512;

    genvar row;
    generate
        for (row = 1; row < ROWS; row = row + 1) begin : g_row
            assign multiple_rows[28*row +: 28] = extended << set_bit_position(MULTIPLIER, row - 1);
        end
    endgenerate

    ncf_csa_tree #(.WIDTH(28), .ROWS(ROWS), .OUT_ROWS(2)) u_product_tree (
        .rows_in  (multiple_rows),
        .rows_out (product_rows)
    );

    // Tap 0's term arrives first and ends in the lowest place. The ten low
    // bits only pass their carry to the floor.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    ncf_prefix_adder #(.WIDTH(28)) u_product (
        .a        (product_rows[0 +: 28]),
        .b        (product_rows[28 +: 28]),
        .carry_in (1'b0),
        .sum      (product)
    );

    // The terms are held inverted, so that the flip-flops' inverted outputs
    // drive the ports
    reg [TAPS*18-1:0] correction_n;

    always @(posedge result_clk) begin
        if (rst)
            correction_n <= {TAPS*18{1'b1}};
        else
            correction_n <= {~product[27:10], correction_n[TAPS*18-1:18]};
    end

    assign correction = ~correction_n;

endmodule
