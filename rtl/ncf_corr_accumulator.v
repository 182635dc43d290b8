// ----------------------------------------------------------------------------
// ncf_corr_accumulator.v  Four products a cycle into a carry-save sum
// ----------------------------------------------------------------------------

module ncf_corr_accumulator (
    input  wire        clk,
    input  wire        rst,
    input  wire        accumulate_clk,
    input  wire [47:0] residual,
    input  wire [23:0] booth,
    input  wire        accumulate_first,
    input  wire [27:0] start_offset,
    output reg  [27:0] accumulate_sum,
    output reg  [27:0] accumulate_carry
);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each row is made unsigned by inverting its sign bit, and the accumulator
    // start value removes the offsets of a whole block. The +1 of a negated
    // low row sits in the gap below its high row, and the +1s of the high rows
    // are counted into one short row.
    wire [17:0] low_row  [0:3];
    wire [17:0] high_row [0:3];
    wire [3:0]  high_negate;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [11:0] sample;
            wire [5:0]  digits;
            wire [12:0] single;
            wire [12:0] double;
            wire [12:0] low_term;
            wire [12:0] high_term;

            // Lane q pairs with window position 3-q
            assign sample    = residual[12*lane +: 12];
            assign digits    = booth[6*(3-lane) +: 6];
            assign single    = {sample[11], sample};
            assign double    = {sample, 1'b0};
            assign low_term  = (({13{digits[0]}} & single) | ({13{digits[1]}} & double)) ^ {13{digits[2]}};
            assign high_term = (({13{digits[3]}} & single) | ({13{digits[4]}} & double)) ^ {13{digits[5]}};

            assign low_row[lane]     = {5'd0, ~low_term[12], low_term[11:0]};
            assign high_row[lane]    = {3'd0, ~high_term[12], high_term[11:0], 1'b0, digits[2]};
            assign high_negate[lane] = digits[5];
        end
    endgenerate

    wire [2:0]  negate_count;
    wire [17:0] negate_row;

    assign negate_count = {2'd0, high_negate[0]} + {2'd0, high_negate[1]} + {2'd0, high_negate[2]} + {2'd0, high_negate[3]};
    assign negate_row   = {13'd0, negate_count, 2'd0};

    // ------------------------------------------------------------------------
    // Compression of nine rows to two
    // ------------------------------------------------------------------------

    // Level 1
    wire [17:0] level1_sum   [0:2];
    wire [17:0] level1_carry [0:2];

    ncf_carry_save_adder #(.WIDTH(18)) u_level1_0 (
        .a     (low_row[0]),
        .b     (low_row[1]),
        .c     (low_row[2]),
        .sum   (level1_sum[0]),
        .carry (level1_carry[0])
    );

    ncf_carry_save_adder #(.WIDTH(18)) u_level1_1 (
        .a     (low_row[3]),
        .b     (high_row[0]),
        .c     (high_row[1]),
        .sum   (level1_sum[1]),
        .carry (level1_carry[1])
    );

    ncf_carry_save_adder #(.WIDTH(18)) u_level1_2 (
        .a     (high_row[2]),
        .b     (high_row[3]),
        .c     (negate_row),
        .sum   (level1_sum[2]),
        .carry (level1_carry[2])
    );

    // Level 2
    wire [17:0] level2_sum   [0:1];
    wire [17:0] level2_carry [0:1];

    ncf_carry_save_adder #(.WIDTH(18)) u_level2_0 (
        .a     (level1_sum[0]),
        .b     (level1_carry[0]),
        .c     (level1_sum[1]),
        .sum   (level2_sum[0]),
        .carry (level2_carry[0])
    );

    ncf_carry_save_adder #(.WIDTH(18)) u_level2_1 (
        .a     (level1_carry[1]),
        .b     (level1_sum[2]),
        .c     (level1_carry[2]),
        .sum   (level2_sum[1]),
        .carry (level2_carry[1])
    );

    // Level 3
    wire [17:0] level3_sum;
    wire [17:0] level3_carry;

    ncf_carry_save_adder #(.WIDTH(18)) u_level3 (
        .a     (level2_sum[0]),
        .b     (level2_carry[0]),
        .c     (level2_sum[1]),
        .sum   (level3_sum),
        .carry (level3_carry)
    );

    // Level 4
    wire [17:0] tree_sum;
    wire [17:0] tree_carry;

    ncf_carry_save_adder #(.WIDTH(18)) u_level4 (
        .a     (level3_sum),
        .b     (level3_carry),
        .c     (level2_carry[1]),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    // Product register, edge 2 of the update pipeline
    reg [17:0] product_sum;
    reg [17:0] product_carry;

    always @(posedge clk) begin
        if (rst) begin
            product_sum   <= 18'd0;
            product_carry <= 18'd0;
        end else begin
            product_sum   <= tree_sum;
            product_carry <= tree_carry;
        end
    end

    // ------------------------------------------------------------------------
    // Carry-save accumulator
    // ------------------------------------------------------------------------

    // Minus 512 cycles times the row offset of 20 x 2^12, modulo 2^28. The
    // sum is kept to 28 bits, one more than a correlation needs, so that a
    // start offset and the later subtraction of the control sum stay exact.
    localparam [27:0] ACCUMULATE_START = 28'hD800000;

    // Running sum plus this cycle's products
    wire [27:0] partial_sum;
    wire [27:0] partial_carry;
    wire [27:0] total_sum;
    wire [27:0] total_carry;

    ncf_carry_save_adder #(.WIDTH(28)) u_accumulate_0 (
        .a     (accumulate_sum),
        .b     (accumulate_carry),
        .c     ({10'd0, product_sum}),
        .sum   (partial_sum),
        .carry (partial_carry)
    );

    ncf_carry_save_adder #(.WIDTH(28)) u_accumulate_1 (
        .a     (partial_sum),
        .b     (partial_carry),
        .c     ({10'd0, product_carry}),
        .sum   (total_sum),
        .carry (total_carry)
    );

    // Start value and offset plus the block's first products. The offset is
    // constant through the block, so it enters here and never in the loop.
    wire [27:0] offset_sum;
    wire [27:0] offset_carry;
    wire [27:0] start_sum;
    wire [27:0] start_carry;

    ncf_carry_save_adder #(.WIDTH(28)) u_start_0 (
        .a     (ACCUMULATE_START),
        .b     (start_offset),
        .c     ({10'd0, product_sum}),
        .sum   (offset_sum),
        .carry (offset_carry)
    );

    ncf_carry_save_adder #(.WIDTH(28)) u_start_1 (
        .a     (offset_sum),
        .b     (offset_carry),
        .c     ({10'd0, product_carry}),
        .sum   (start_sum),
        .carry (start_carry)
    );

    // Edge 3 leaves the block's final sum here
    always @(posedge accumulate_clk) begin
        if (rst) begin
            accumulate_sum   <= 28'd0;
            accumulate_carry <= 28'd0;
        end else if (accumulate_first) begin
            accumulate_sum   <= start_sum;
            accumulate_carry <= start_carry;
        end else begin
            accumulate_sum   <= total_sum;
            accumulate_carry <= total_carry;
        end
    end

endmodule
