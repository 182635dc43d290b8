// ----------------------------------------------------------------------------
// ncf_corr_sums.v  Block sums of lag products for the running steps
// ----------------------------------------------------------------------------

module ncf_corr_sums #(
    parameter TAPS = 12
) (
    input  wire                   rst,
    input  wire                   accumulate_clk,
    input  wire                   accumulate_first,
    input  wire [TAPS*18-1:0]     product_sum,
    input  wire [TAPS*18-1:0]     product_carry,
    output wire [(TAPS-1)*37-1:0] partial_sum,
    output wire [(TAPS-1)*37-1:0] partial_carry,
    output wire [2*37-1:0]        shared_sum,
    output wire [2*37-1:0]        shared_carry,
    output wire [2*37-1:0]        gain_sum,
    output wire [2*37-1:0]        gain_carry
);

    // ------------------------------------------------------------------------
    // Widths and start values
    // ------------------------------------------------------------------------

    // Each sum is kept modulo 2^37 over the lowest weight that the running
    // steps give it, in a 37-bit slot whose upper bits are zero

    function integer trailing_zeros;
        input integer value;
        integer index;
        begin
            trailing_zeros = 0;
            for (index = 7; index >= 0; index = index - 1) begin
                if (value % (1 << index) == 0 && trailing_zeros == 0)
                    trailing_zeros = index;
            end
        end
    endfunction

    function integer partial_width;
        input integer tap;
        begin
            if (tap < 5)
                partial_width = 37 - trailing_zeros(TAPS + 24);
            else if (tap == 5)
                partial_width = 37 - ((trailing_zeros(TAPS + 24) < 2) ? trailing_zeros(TAPS + 24) : 2);
            else
                partial_width = 37 - trailing_zeros(TAPS);
        end
    endfunction

    // Each product pair carries the row offsets of its lag, 20 x 2^12 in
    // 511 cycles and 2^17 in the first. The start value removes them, and
    // for G also the two ones by which each cycle's inverted rows fall short.
    localparam [63:0] LAG_OFFSET = 64'd511 * 64'd81920 + 64'd131072;

    function [63:0] start_of;
        input integer lags;
        integer index;
        begin
            start_of = 64'd0;
            for (index = 0; index < lags; index = index + 1)
                start_of = start_of - LAG_OFFSET;
        end
    endfunction

    function [63:0] partial_start;
        input integer tap;
        begin
            if (tap <= 5)
                partial_start = start_of(tap + 1);
            else
                partial_start = start_of(TAPS - 1 - tap);
        end
    endfunction

    localparam [63:0] SHARED_START = start_of(TAPS + 24);
    localparam [63:0] GAIN_START   = 64'd1024;

    localparam REST_LAGS  = TAPS - 6;
    localparam REST_WIDTH = (REST_LAGS <= 2) ? 19 : ((REST_LAGS <= 4) ? 20 : ((REST_LAGS <= 8) ? 21 : 22));

    // ------------------------------------------------------------------------
    // Lag sums of the cycle
    // ------------------------------------------------------------------------

    // Pairs of lags 0 to 5, their first four lags together, and lags 6 up.
    // All rows are nonnegative and the widths hold their sums, so no carry
    // is lost.
    wire [2*19-1:0] pair_rows [0:2];

    genvar pair;
    generate
        for (pair = 0; pair < 3; pair = pair + 1) begin : g_pair
            ncf_csa_tree #(.WIDTH(19), .ROWS(4), .OUT_ROWS(2)) u_tree (
                .rows_in  ({1'b0, product_carry[18*(2*pair+1) +: 18],
                            1'b0, product_sum[18*(2*pair+1) +: 18],
                            1'b0, product_carry[18*(2*pair) +: 18],
                            1'b0, product_sum[18*(2*pair) +: 18]}),
                .rows_out (pair_rows[pair])
            );
        end
    endgenerate

    wire [2*20-1:0] quad_rows;

    ncf_csa_tree #(.WIDTH(20), .ROWS(4), .OUT_ROWS(2)) u_quad_tree (
        .rows_in  ({1'b0, pair_rows[1][19 +: 19], 1'b0, pair_rows[1][0 +: 19],
                    1'b0, pair_rows[0][19 +: 19], 1'b0, pair_rows[0][0 +: 19]}),
        .rows_out (quad_rows)
    );

    wire [2*REST_LAGS*REST_WIDTH-1:0] rest_products;
    wire [2*REST_WIDTH-1:0]           rest_rows;

    genvar lag;
    generate
        for (lag = 6; lag < TAPS; lag = lag + 1) begin : g_rest
            assign rest_products[2*(lag-6)*REST_WIDTH +: 2*REST_WIDTH] =
                {{(REST_WIDTH-18){1'b0}}, product_carry[18*lag +: 18],
                 {(REST_WIDTH-18){1'b0}}, product_sum[18*lag +: 18]};
        end
    endgenerate

    ncf_csa_tree #(.WIDTH(REST_WIDTH), .ROWS(2*REST_LAGS), .OUT_ROWS(2)) u_rest_tree (
        .rows_in  (rest_products),
        .rows_out (rest_rows)
    );

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------

    // A_k = a_0 + ... + a_k for taps 0 to 5, and a_(k+1) + ... + a_(T-1)
    // above

    genvar tap;
    generate
        for (tap = 0; tap < TAPS - 1; tap = tap + 1) begin : g_partial
            localparam WIDTH = partial_width(tap);

            wire [WIDTH-1:0] sum;
            wire [WIDTH-1:0] carry;

            if (tap == 0) begin : g_lag0
                ncf_corr_accumulator #(
                    .WIDTH (WIDTH),
                    .ROWS  (2),
                    .EARLY (2),
                    .START (partial_start(tap))
                ) u_accumulator (
                    .rst              (rst),
                    .accumulate_clk   (accumulate_clk),
                    .accumulate_first (accumulate_first),
                    .rows             ({{(WIDTH-18){1'b0}}, product_carry[0 +: 18],
                                        {(WIDTH-18){1'b0}}, product_sum[0 +: 18]}),
                    .accumulate_sum   (sum),
                    .accumulate_carry (carry)
                );
            end else if (tap == 1) begin : g_lags01
                ncf_corr_accumulator #(
                    .WIDTH (WIDTH),
                    .ROWS  (2),
                    .EARLY (2),
                    .START (partial_start(tap))
                ) u_accumulator (
                    .rst              (rst),
                    .accumulate_clk   (accumulate_clk),
                    .accumulate_first (accumulate_first),
                    .rows             ({{(WIDTH-19){1'b0}}, pair_rows[0][19 +: 19],
                                        {(WIDTH-19){1'b0}}, pair_rows[0][0 +: 19]}),
                    .accumulate_sum   (sum),
                    .accumulate_carry (carry)
                );
            end else if (tap == 2) begin : g_lags02
                ncf_corr_accumulator #(
                    .WIDTH  (WIDTH),
                    .ROWS   (4),
                    .EARLY  (2),
                    .MIDDLE (2),
                    .START  (partial_start(tap))
                ) u_accumulator (
                    .rst              (rst),
                    .accumulate_clk   (accumulate_clk),
                    .accumulate_first (accumulate_first),
                    .rows             ({{(WIDTH-19){1'b0}}, pair_rows[0][19 +: 19],
                                        {(WIDTH-19){1'b0}}, pair_rows[0][0 +: 19],
                                        {(WIDTH-18){1'b0}}, product_carry[36 +: 18],
                                        {(WIDTH-18){1'b0}}, product_sum[36 +: 18]}),
                    .accumulate_sum   (sum),
                    .accumulate_carry (carry)
                );
            end else if (tap == 3) begin : g_lags03
                ncf_corr_accumulator #(
                    .WIDTH  (WIDTH),
                    .ROWS   (2),
                    .EARLY  (0),
                    .MIDDLE (2),
                    .START  (partial_start(tap))
                ) u_accumulator (
                    .rst              (rst),
                    .accumulate_clk   (accumulate_clk),
                    .accumulate_first (accumulate_first),
                    .rows             ({{(WIDTH-20){1'b0}}, quad_rows[20 +: 20],
                                        {(WIDTH-20){1'b0}}, quad_rows[0 +: 20]}),
                    .accumulate_sum   (sum),
                    .accumulate_carry (carry)
                );
            end else if (tap == 4) begin : g_lags04
                ncf_corr_accumulator #(
                    .WIDTH  (WIDTH),
                    .ROWS   (4),
                    .EARLY  (2),
                    .MIDDLE (2),
                    .START  (partial_start(tap))
                ) u_accumulator (
                    .rst              (rst),
                    .accumulate_clk   (accumulate_clk),
                    .accumulate_first (accumulate_first),
                    .rows             ({{(WIDTH-20){1'b0}}, quad_rows[20 +: 20],
                                        {(WIDTH-20){1'b0}}, quad_rows[0 +: 20],
                                        {(WIDTH-18){1'b0}}, product_carry[72 +: 18],
                                        {(WIDTH-18){1'b0}}, product_sum[72 +: 18]}),
                    .accumulate_sum   (sum),
                    .accumulate_carry (carry)
                );
            end else if (tap == 5) begin : g_lags05
                ncf_corr_accumulator #(
                    .WIDTH  (WIDTH),
                    .ROWS   (4),
                    .EARLY  (2),
                    .MIDDLE (2),
                    .START  (partial_start(tap))
                ) u_accumulator (
                    .rst              (rst),
                    .accumulate_clk   (accumulate_clk),
                    .accumulate_first (accumulate_first),
                    .rows             ({{(WIDTH-20){1'b0}}, quad_rows[20 +: 20],
                                        {(WIDTH-20){1'b0}}, quad_rows[0 +: 20],
                                        {(WIDTH-19){1'b0}}, pair_rows[2][19 +: 19],
                                        {(WIDTH-19){1'b0}}, pair_rows[2][0 +: 19]}),
                    .accumulate_sum   (sum),
                    .accumulate_carry (carry)
                );
            end else begin : g_suffix
                localparam LAGS = TAPS - 1 - tap;

                wire [2*LAGS*WIDTH-1:0] suffix_rows;

                genvar index;
                for (index = 0; index < LAGS; index = index + 1) begin : g_lag
                    assign suffix_rows[2*index*WIDTH +: 2*WIDTH] =
                        {{(WIDTH-18){1'b0}}, product_carry[18*(tap+1+index) +: 18],
                         {(WIDTH-18){1'b0}}, product_sum[18*(tap+1+index) +: 18]};
                end

                ncf_corr_accumulator #(
                    .WIDTH (WIDTH),
                    .ROWS  (2*LAGS),
                    .EARLY (2*LAGS),
                    .START (partial_start(tap))
                ) u_accumulator (
                    .rst              (rst),
                    .accumulate_clk   (accumulate_clk),
                    .accumulate_first (accumulate_first),
                    .rows             (suffix_rows),
                    .accumulate_sum   (sum),
                    .accumulate_carry (carry)
                );
            end

            if (WIDTH < 37) begin : g_pad
                assign partial_sum[37*tap +: 37]   = {{(37-WIDTH){1'b0}}, sum};
                assign partial_carry[37*tap +: 37] = {{(37-WIDTH){1'b0}}, carry};
            end else begin : g_full
                assign partial_sum[37*tap +: 37]   = sum;
                assign partial_carry[37*tap +: 37] = carry;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Shared sum S + 4 S6
    // ------------------------------------------------------------------------

    // Lags 0 to 5 weigh 5 and the others 1. The four-lag rows arrive last,
    // so the early tree leaves four rows for them.
    ncf_corr_accumulator #(
        .WIDTH    (37),
        .ROWS     (10),
        .EARLY    (6),
        .MIDDLE   (4),
        .INVERTED (2),
        .START    (SHARED_START)
    ) u_shared (
        .rst              (rst),
        .accumulate_clk   (accumulate_clk),
        .accumulate_first (accumulate_first),
        .rows             ({{15{1'b0}}, quad_rows[20 +: 20], 2'd0,
                            {15{1'b0}}, quad_rows[0 +: 20], 2'd0,
                            {17{1'b0}}, quad_rows[20 +: 20],
                            {17{1'b0}}, quad_rows[0 +: 20],
                            {(37-REST_WIDTH){1'b0}}, rest_rows[REST_WIDTH +: REST_WIDTH],
                            {(37-REST_WIDTH){1'b0}}, rest_rows[0 +: REST_WIDTH],
                            {16{1'b0}}, pair_rows[2][19 +: 19], 2'd0,
                            {16{1'b0}}, pair_rows[2][0 +: 19], 2'd0,
                            {18{1'b0}}, pair_rows[2][19 +: 19],
                            {18{1'b0}}, pair_rows[2][0 +: 19]}),
        .accumulate_sum   (shared_sum),
        .accumulate_carry (shared_carry)
    );

    // ------------------------------------------------------------------------
    // Gain sum G
    // ------------------------------------------------------------------------

    // Lag 1 enters as two inverted rows of twice its products
    wire [2*31-1:0] gain_block_sum;
    wire [2*31-1:0] gain_block_carry;

    ncf_corr_accumulator #(
        .WIDTH    (31),
        .ROWS     (6),
        .EARLY    (6),
        .INVERTED (1),
        .START    (GAIN_START)
    ) u_gain (
        .rst              (rst),
        .accumulate_clk   (accumulate_clk),
        .accumulate_first (accumulate_first),
        .rows             ({~{12'd0, product_carry[18 +: 18], 1'b0},
                            ~{12'd0, product_sum[18 +: 18], 1'b0},
                            {13'd0, product_carry[36 +: 18]},
                            {13'd0, product_sum[36 +: 18]},
                            {13'd0, product_carry[0 +: 18]},
                            {13'd0, product_sum[0 +: 18]}}),
        .accumulate_sum   (gain_block_sum),
        .accumulate_carry (gain_block_carry)
    );

    assign gain_sum   = {6'b111111, gain_block_sum[31 +: 31], 6'd0, gain_block_sum[0 +: 31]};
    assign gain_carry = {6'b111111, gain_block_carry[31 +: 31], 6'd0, gain_block_carry[0 +: 31]};

endmodule
