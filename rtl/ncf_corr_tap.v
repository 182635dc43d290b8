// ----------------------------------------------------------------------------
// ncf_corr_tap.v  Running step of one tap
// ----------------------------------------------------------------------------

module ncf_corr_tap #(
    parameter TAP  = 0,
    parameter TAPS = 12
) (
    input  wire        rst,
    input  wire        resolve_clk,
    input  wire [36:0] partial_sum,
    input  wire [36:0] partial_carry,
    input  wire [36:0] shared_sum,
    input  wire [36:0] shared_carry,
    input  wire [36:0] shared_inverted_sum,
    input  wire [36:0] shared_inverted_carry,
    input  wire [36:0] front_sum,
    input  wire [36:0] front_carry,
    input  wire [36:0] gain_sum,
    input  wire [36:0] gain_carry,
    input  wire [36:0] gain_inverted_sum,
    input  wire [36:0] gain_inverted_carry,
    input  wire [1:0]  coarse_shift,
    output reg  [38:0] coarse_step
);

    // ------------------------------------------------------------------------
    // Step weights
    // ------------------------------------------------------------------------

    // With A_k the partial sum of taps 0 to 5, X = S + 4 S6 the shared sum
    // and D = (1, -1, 0 ...):
    //   H_k = (T + 24) A_k - (k + 1) X + 64 D_k G                  k <= 5
    //   H_k = (T - 1 - k) X - 4 (T - 1 - k) A_5 - T B_k            k >= 6
    // where B_k is the partial sum of taps k+1 to T-1. Source 0 is the
    // tap's own partial sum, 1 the shared sum, 2 A_5 and 3 the gain sum.
    function integer weight;
        input integer source;
        begin
            case (source)
                0:       weight = (TAP <= 5) ? TAPS + 24 : -TAPS;
                1:       weight = (TAP <= 5) ? -(TAP + 1) : TAPS - 1 - TAP;
                2:       weight = (TAP <= 5) ? 0 : -4 * (TAPS - 1 - TAP);
                default: weight = (TAP == 0) ? 64 : ((TAP == 1) ? -64 : 0);
            endcase
        end
    endfunction

    // Non-adjacent form of a weight, one signed digit per position
    function integer digit;
        input integer source;
        input integer position;
        integer value;
        integer rest;
        integer index;
        begin
            value = weight(source);
            rest  = (value < 0) ? -value : value;
            digit = 0;
            for (index = 0; index <= position; index = index + 1) begin
                if (rest % 2 == 0)
                    digit = 0;
                else
                    digit = 2 - rest % 4;
                rest = (rest - digit) / 2;
            end
            if (value < 0)
                digit = -digit;
        end
    endfunction

    // Every digit gives a sum row and a carry row. A negative row is
    // inverted, which falls one short of its negation, and the shortfall is
    // made up by the adder's carry in and by low bits set in the empty part
    // of the highest positive row. Where no row has the room the tree forms
    // the negated step instead and the result is inverted, which takes one
    // from the shortfall. A constant row is the last resort.
    function integer rows_before;
        input integer source;
        input integer position;
        integer other;
        integer index;
        begin
            rows_before = 0;
            for (other = 0; other < 4; other = other + 1) begin
                for (index = 0; index < 8; index = index + 1) begin
                    if ((other < source || (other == source && index < position)) && digit(other, index) != 0)
                        rows_before = rows_before + 2;
                end
            end
        end
    endfunction

    function integer negative_rows;
        input integer sign;
        integer source;
        integer index;
        begin
            negative_rows = 0;
            for (source = 0; source < 4; source = source + 1) begin
                for (index = 0; index < 8; index = index + 1) begin
                    if (sign * digit(source, index) < 0)
                        negative_rows = negative_rows + 2;
                end
            end
        end
    endfunction

    function integer fill_position;
        input integer sign;
        integer source;
        integer index;
        begin
            fill_position = -1;
            for (source = 0; source < 4; source = source + 1) begin
                for (index = 0; index < 8; index = index + 1) begin
                    if (sign * digit(source, index) > 0 && index > fill_position)
                        fill_position = index;
                end
            end
        end
    endfunction

    function integer shortfall;
        input integer sign;
        begin
            shortfall = (sign > 0) ? negative_rows(sign) : negative_rows(sign) - 1;
        end
    endfunction

    function integer fits;
        input integer sign;
        begin
            if (shortfall(sign) < 0)
                fits = 0;
            else if (shortfall(sign) <= 1)
                fits = 1;
            else
                fits = ((fill_position(sign) >= 0) && (shortfall(sign) - 1 < (1 << fill_position(sign)))) ? 1 : 0;
        end
    endfunction

    // First row of the highest positive digit
    function integer fill_row;
        input integer sign;
        integer source;
        begin
            fill_row = -1;
            for (source = 3; source >= 0; source = source - 1) begin
                if (sign * digit(source, fill_position(sign)) > 0)
                    fill_row = rows_before(source, fill_position(sign));
            end
        end
    endfunction

    localparam SIGN       = (fits(1) == 1) ? 1 : ((fits(-1) == 1) ? -1 : 1);
    localparam CONSTANT   = (fits(SIGN) == 0) ? 1 : 0;
    localparam SHORTFALL  = shortfall(SIGN);
    localparam FILL_ROW   = fill_row(SIGN);
    localparam DIGIT_ROWS = rows_before(4, 0);
    localparam ROWS       = DIGIT_ROWS + CONSTANT;

    localparam integer FILL_VALUE    = (CONSTANT == 1 || SHORTFALL < 2) ? 0 : SHORTFALL - 1;
    localparam [36:0]  FILL_BITS     = {5'd0, FILL_VALUE[31:0]};
    localparam [0:0]   CARRY_IN      = (CONSTANT == 0 && SHORTFALL >= 1) ? 1'b1 : 1'b0;
    localparam [36:0]  CONSTANT_BITS = {5'd0, SHORTFALL[31:0]};

    // ------------------------------------------------------------------------
    // Running step, edge 4
    // ------------------------------------------------------------------------

    // The shared and gain sums also come inverted
    wire [36:0]        source_sum     [0:3];
    wire [36:0]        source_carry   [0:3];
    wire [36:0]        inverted_sum   [0:3];
    wire [36:0]        inverted_carry [0:3];
    wire [ROWS*37-1:0] step_rows;

    assign source_sum[0]     = partial_sum;
    assign source_carry[0]   = partial_carry;
    assign source_sum[1]     = shared_sum;
    assign source_carry[1]   = shared_carry;
    assign source_sum[2]     = front_sum;
    assign source_carry[2]   = front_carry;
    assign source_sum[3]     = gain_sum;
    assign source_carry[3]   = gain_carry;
    assign inverted_sum[0]   = ~partial_sum;
    assign inverted_carry[0] = ~partial_carry;
    assign inverted_sum[1]   = shared_inverted_sum;
    assign inverted_carry[1] = shared_inverted_carry;
    assign inverted_sum[2]   = ~front_sum;
    assign inverted_carry[2] = ~front_carry;
    assign inverted_sum[3]   = gain_inverted_sum;
    assign inverted_carry[3] = gain_inverted_carry;

    genvar source;
    genvar position;
    generate
        for (source = 0; source < 4; source = source + 1) begin : g_source
            for (position = 0; position < 8; position = position + 1) begin : g_digit
                localparam DIGIT = SIGN * digit(source, position);
                localparam ROW   = rows_before(source, position);

                if (DIGIT < 0) begin : g_negative
                    if (position == 0) begin : g_unshifted
                        assign step_rows[37*ROW +: 37]     = inverted_sum[source];
                        assign step_rows[37*(ROW+1) +: 37] = inverted_carry[source];
                    end else begin : g_shifted
                        assign step_rows[37*ROW +: 37]     = {inverted_sum[source][36-position:0], {position{1'b1}}};
                        assign step_rows[37*(ROW+1) +: 37] = {inverted_carry[source][36-position:0], {position{1'b1}}};
                    end
                end else if (DIGIT > 0) begin : g_positive
                    wire [36:0] shifted_sum;

                    if (position == 0) begin : g_unshifted
                        assign shifted_sum                 = source_sum[source];
                        assign step_rows[37*(ROW+1) +: 37] = source_carry[source];
                    end else begin : g_shifted
                        assign shifted_sum                 = {source_sum[source][36-position:0], {position{1'b0}}};
                        assign step_rows[37*(ROW+1) +: 37] = {source_carry[source][36-position:0], {position{1'b0}}};
                    end

                    if (ROW == FILL_ROW) begin : g_fill
                        assign step_rows[37*ROW +: 37] = shifted_sum | FILL_BITS;
                    end else begin : g_plain
                        assign step_rows[37*ROW +: 37] = shifted_sum;
                    end
                end
            end
        end
    endgenerate

    generate
        if (CONSTANT == 1) begin : g_constant
            assign step_rows[37*DIGIT_ROWS +: 37] = CONSTANT_BITS;
        end
    endgenerate

    wire [2*37-1:0] step_pair;
    wire [36:0]     resolved;

    ncf_csa_tree #(.WIDTH(37), .ROWS(ROWS), .OUT_ROWS(2)) u_step_tree (
        .rows_in  (step_rows),
        .rows_out (step_pair)
    );

    ncf_prefix_adder #(.WIDTH(37)) u_resolve (
        .a        (step_pair[0 +: 37]),
        .b        (step_pair[37 +: 37]),
        .carry_in (CARRY_IN),
        .sum      (resolved)
    );

    // 2 H with one fraction bit for the rounding. The multiple of 8 in the
    // shift is taken here, which leaves edge 5 the fine shift, the add and
    // the saturation.
    wire        [36:0] running_step;
    wire signed [38:0] widened_step;

    assign running_step = (SIGN > 0) ? resolved : ~resolved;
    assign widened_step = {running_step, 2'd0};

    always @(posedge resolve_clk) begin
        if (rst)
            coarse_step <= 39'd0;
        else
            coarse_step <= widened_step >>> {coarse_shift, 3'd0};
    end

endmodule
