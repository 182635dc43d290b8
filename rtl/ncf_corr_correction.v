// ----------------------------------------------------------------------------
// ncf_corr_correction.v  Stage-2 noise correction of each tap's step
// ----------------------------------------------------------------------------

module ncf_corr_correction #(
    parameter TAPS = 12
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    input  wire               sample,
    input  wire [TAPS*14-1:0] taps,
    output reg  [TAPS*18-1:0] correction
);

    // The term floor((m (q_k - q_-1) + 512) / 1024) is constant through a
    // block, so one serial unit forms it for tap 0 to TAPS-1 in turn, a tap a
    // cycle through four register stages.

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    localparam [4:0] TAP_COUNT = TAPS;

    reg  [4:0] remaining;
    reg        window_valid;
    reg        pair_valid;
    reg        difference_valid;
    reg        product_valid;
    wire       busy;

    always @(posedge clk) begin
        if (rst) begin
            remaining        <= 5'd0;
            window_valid     <= 1'b0;
            pair_valid       <= 1'b0;
            difference_valid <= 1'b0;
            product_valid    <= 1'b0;
        end else begin
            if (sample)
                remaining <= TAP_COUNT;
            else if (remaining != 5'd0)
                remaining <= remaining - 5'd1;
            window_valid     <= sample | (remaining > 5'd1);
            pair_valid       <= window_valid;
            difference_valid <= pair_valid;
            product_valid    <= difference_valid;
        end
    end

    assign busy = sample | window_valid | pair_valid | difference_valid;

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
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // ------------------------------------------------------------------------
    // Tap window
    // ------------------------------------------------------------------------

    // Position i holds v_(i-2), with v_j = 0 outside 0 to TAPS-1. Each cycle
    // the window moves one tap, so positions 0 to 4 hold v_(k-2) to v_(k+2).
    reg  [(TAPS+4)*14-1:0] window;
    wire [(TAPS+4)*14-1:0] loaded;

    assign loaded = {28'd0, taps, 28'd0};

    always @(posedge unit_clk) begin
        if (rst)
            window <= {(TAPS+4)*14{1'b0}};
        else if (sample)
            window <= loaded;
        else
            window <= {14'd0, window[(TAPS+4)*14-1:14]};
    end

    // q_-1 = -4 v_0 + v_1, the same for every tap
    wire [16:0] base_next;
    reg  [16:0] base;

    ncf_prefix_adder #(.WIDTH(17)) u_base (
        .a        ({{3{taps[27]}}, taps[27:14]}),
        .b        (~{{1{taps[13]}}, taps[13:0], 2'd0}),
        .carry_in (1'b1),
        .sum      (base_next)
    );

    always @(posedge unit_clk) begin
        if (rst)
            base <= 17'd0;
        else if (sample)
            base <= base_next;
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

    assign far_before  = window[0 +: 14];
    assign near_before = window[14 +: 14];
    assign centre_next = window[28 +: 14];
    assign near_after  = window[42 +: 14];
    assign far_after   = window[56 +: 14];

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
    // Stage 2: d_k = q_k - q_-1
    // ------------------------------------------------------------------------

    // q_k = outer - 4 inner + 6 centre, and d_k stays within 21 x 2^13, so 19
    // bits hold it. Each negated row is inverted, and the constant row adds
    // their two +1s.
    wire [18:0] outer_row;
    wire [18:0] centre4_row;
    wire [18:0] centre2_row;
    wire [18:0] inner_row;
    wire [18:0] base_row;
    wire [18:0] ones_row;

    assign outer_row   = {{4{outer[14]}}, outer};
    assign centre4_row = {{3{centre[13]}}, centre, 2'd0};
    assign centre2_row = {{4{centre[13]}}, centre, 1'd0};
    assign inner_row   = ~{{2{inner[14]}}, inner, 2'd0};
    assign base_row    = ~{{2{base[16]}}, base};
    assign ones_row    = 19'd2;

    wire [2*19-1:0] difference_rows;
    wire [18:0]     difference_next;

    ncf_csa_tree #(.WIDTH(19), .ROWS(6), .OUT_ROWS(2)) u_difference_tree (
        .rows_in  ({ones_row, base_row, inner_row, centre2_row, centre4_row, outer_row}),
        .rows_out (difference_rows)
    );

    ncf_prefix_adder #(.WIDTH(19)) u_difference (
        .a        (difference_rows[0 +: 19]),
        .b        (difference_rows[19 +: 19]),
        .carry_in (1'b0),
        .sum      (difference_next)
    );

    reg [18:0] difference;

    always @(posedge unit_clk) begin
        if (rst)
            difference <= 19'd0;
        else
            difference <= difference_next;
    end

    // ------------------------------------------------------------------------
    // Stage 3: m d_k + 512 in carry-save form
    // ------------------------------------------------------------------------

    // m = round((2048 - TAPS) / 3), 680 at 8 taps, is added as one shifted
    // row of d_k for each of its set bits, at most six from 8 to 16 taps.
    // m d_k + 512 stays within 2^27.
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

    assign extended               = {{9{difference[18]}}, difference};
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

    reg [27:0] product_sum;
    reg [27:0] product_carry;

    always @(posedge unit_clk) begin
        if (rst) begin
            product_sum   <= 28'd0;
            product_carry <= 28'd0;
        end else begin
            product_sum   <= product_rows[0 +: 28];
            product_carry <= product_rows[28 +: 28];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: divide by 1024 and shift into the taps' start values
    // ------------------------------------------------------------------------

    // Tap 0's term arrives first and ends in the lowest place. The ten low
    // bits only pass their carry to the floor.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    ncf_prefix_adder #(.WIDTH(28)) u_product (
        .a        (product_sum),
        .b        (product_carry),
        .carry_in (1'b0),
        .sum      (product)
    );

    always @(posedge result_clk) begin
        if (rst)
            correction <= {TAPS*18{1'b0}};
        else
            correction <= {product[27:10], correction[TAPS*18-1:18]};
    end

endmodule
