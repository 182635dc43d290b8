// ----------------------------------------------------------------------------
// ncf_corr_product.v  Four residual products of one lag
// ----------------------------------------------------------------------------

module ncf_corr_product (
    input  wire        clk,
    input  wire        rst,
    input  wire [47:0] residual,
    input  wire [23:0] booth,
    input  wire        product_first,
    input  wire [17:0] start_offset,
    output wire [17:0] product_sum,
    output wire [17:0] product_carry
);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each row is made unsigned by inverting its sign bit, and the block sums
    // remove the offsets of a whole block. The +1 of a negated low row sits in
    // the gap below its high row, and the +1s of the high rows are counted
    // into one short row.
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

    // ------------------------------------------------------------------------
    // Product register, edge 2
    // ------------------------------------------------------------------------

    // The first read word of a block holds only unused samples, whose
    // products are zero, so its place carries the tap's correction term plus
    // 2^17 instead. Every block sum then starts from its share of the terms.
    // All nine rows are nonnegative and add to less than 2^18, so the pair's
    // sum is exact and can be widened with zeros. The pair is held inverted,
    // so that the flip-flops' inverted outputs drive the ports.
    reg [17:0] product_sum_n;
    reg [17:0] product_carry_n;

    always @(posedge clk) begin
        if (rst) begin
            product_sum_n   <= 18'h3FFFF;
            product_carry_n <= 18'h3FFFF;
        end else if (product_first) begin
            product_sum_n   <= ~{~start_offset[17], start_offset[16:0]};
            product_carry_n <= 18'h3FFFF;
        end else begin
            product_sum_n   <= ~tree_sum;
            product_carry_n <= ~tree_carry;
        end
    end

    assign product_sum   = ~product_sum_n;
    assign product_carry = ~product_carry_n;

endmodule
