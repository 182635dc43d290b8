// ----------------------------------------------------------------------------
// ncf_config.v  Configuration packet parser and register file
// ----------------------------------------------------------------------------

module ncf_config #(
    parameter TAPS = 12
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               link_reset,
    input  wire               scan_en,

    input  wire               word_valid,
    input  wire [31:0]        word_data,
    output wire               word_take,

    input  wire [4:0]         response_count,
    output reg                response_write,
    output reg  [30:0]        response_data,

    input  wire               out_overflow,
    input  wire               out_underflow,
    input  wire               update_applied,
    input  wire               update_skipped,
    input  wire [TAPS*14-1:0] central_taps,

    output wire               freeze,
    output wire               dither_en,
    output wire [4:0]         mu,
    output wire [4:0]         s1_delay,
    output wire [31:0]        s1_coef,
    output wire               disturb,
    output wire               packet_error,
    output wire               commit,
    output wire [TAPS*14-1:0] stage_taps
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [8:0]  ADDRESS_ID        = 9'h000;
    localparam [8:0]  ADDRESS_CTRL      = 9'h001;
    localparam [8:0]  ADDRESS_MU        = 9'h002;
    localparam [8:0]  ADDRESS_S1_DELAY  = 9'h003;
    localparam [8:0]  ADDRESS_STATUS    = 9'h008;
    localparam [8:0]  ADDRESS_UPDATES   = 9'h009;
    localparam [8:0]  ADDRESS_COMMIT    = 9'h00A;
    localparam [8:0]  ADDRESS_PARAMS    = 9'h00B;
    localparam [6:0]  GROUP_S1_COEF     = 7'h01;
    localparam [4:0]  GROUP_TAP_STAGE   = 5'h01;
    localparam [4:0]  GROUP_TAP         = 5'h02;

    localparam [30:0] BLOCK_ID          = 31'h004E4346;
    localparam [4:0]  TAP_COUNT         = TAPS[4:0];
    localparam [4:0]  MAX_COUNT         = 5'd16;
    localparam [5:0]  RESPONSE_DEPTH    = 6'd16;

    localparam [1:0]  PARSE_IDLE        = 2'd0;
    localparam [1:0]  PARSE_WRITE       = 2'd1;
    localparam [1:0]  PARSE_READ        = 2'd2;

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    reg         op_write;
    reg         op_read;
    reg  [8:0]  op_address;
    reg  [13:0] op_data;
    reg  [1:0]  parse_state;
    reg  [4:0]  remaining;
    reg  [8:0]  address;
    reg         quiet;
    reg         read_started;
    wire        header;
    wire [7:0]  header_count;
    wire        count_valid;
    wire        parse_reading;
    wire [5:0]  response_demand;
    wire        response_room;
    wire        read_issue;
    wire        data_write;
    wire        parse_error;

    // Reserved header fields are ignored
    wire unused_reserved = &{1'b0, word_data[29:24], word_data[15:14]};

    assign header        = word_data[31];
    assign header_count  = word_data[23:16];
    assign count_valid   = (header_count != 8'd0) && (header_count <= {3'd0, MAX_COUNT});
    assign parse_reading = parse_state == PARSE_READ;
    assign word_take     = word_valid & ~parse_reading;
    assign data_write    = word_take & ~header & (parse_state == PARSE_WRITE);

    // A read waits until the response FIFO has room for all its words. The
    // header takes a cycle to decode, so of the previous read only the word
    // in the response register is still on its way to the FIFO.
    assign response_demand = {1'b0, response_count}
                           + {5'd0, response_write}
                           + {1'b0, remaining};
    assign response_room   = response_demand <= RESPONSE_DEPTH;
    assign read_issue      = parse_reading & (read_started | response_room);

    always @(posedge clk) begin
        if (rst || link_reset) begin
            parse_state  <= PARSE_IDLE;
            remaining    <= 5'd0;
            address      <= 9'd0;
            quiet        <= 1'b1;
            read_started <= 1'b0;
        end else if (word_take && header) begin
            remaining    <= header_count[4:0];
            address      <= {1'b0, word_data[7:0]};
            quiet        <= 1'b0;
            read_started <= 1'b0;
            if (!count_valid)
                parse_state <= PARSE_IDLE;
            else if (word_data[30])
                parse_state <= PARSE_READ;
            else
                parse_state <= PARSE_WRITE;
        end else if (data_write || read_issue) begin
            remaining    <= remaining - 5'd1;
            address      <= address + 9'd1;
            read_started <= parse_reading;
            if (remaining == 5'd1)
                parse_state <= PARSE_IDLE;
        end
    end

    // Bad count, a header inside a write packet, or a stray data word
    assign parse_error = word_take
                       & ((header & (~count_valid | (parse_state == PARSE_WRITE)))
                       | (~header & (parse_state == PARSE_IDLE) & ~quiet));

    // ------------------------------------------------------------------------
    // Access stage
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || link_reset) begin
            op_write <= 1'b0;
            op_read  <= 1'b0;
        end else begin
            op_write <= data_write;
            op_read  <= read_issue;
        end
    end

    always @(posedge clk) begin
        op_address <= address;
        op_data    <= word_data[13:0];
    end

    // Address decode
    wire       select_id;
    wire       select_ctrl;
    wire       select_mu;
    wire       select_delay;
    wire       select_coef;
    wire       select_status;
    wire       select_updates;
    wire       select_commit;
    wire       select_params;
    wire       select_tap_stage;
    wire       select_tap;
    wire       select_writable;
    wire       select_mapped;
    wire [3:0] tap_index;

    assign tap_index        = op_address[3:0];
    assign select_id        = op_address == ADDRESS_ID;
    assign select_ctrl      = op_address == ADDRESS_CTRL;
    assign select_mu        = op_address == ADDRESS_MU;
    assign select_delay     = op_address == ADDRESS_S1_DELAY;
    assign select_coef      = op_address[8:2] == GROUP_S1_COEF;
    assign select_status    = op_address == ADDRESS_STATUS;
    assign select_updates   = op_address == ADDRESS_UPDATES;
    assign select_commit    = op_address == ADDRESS_COMMIT;
    assign select_params    = op_address == ADDRESS_PARAMS;
    assign select_tap_stage = (op_address[8:4] == GROUP_TAP_STAGE) && ({1'b0, tap_index} < TAP_COUNT);
    assign select_tap       = (op_address[8:4] == GROUP_TAP) && ({1'b0, tap_index} < TAP_COUNT);

    assign select_writable  = select_ctrl | select_mu | select_delay | select_coef
                            | select_status | select_commit | select_tap_stage;
    assign select_mapped    = select_writable | select_id | select_updates
                            | select_params | select_tap;

    // Write rules
    wire       write_ctrl;
    wire       write_mu;
    wire       write_delay;
    wire       write_stage;
    wire       tap_write_dropped;
    wire       access_error;
    wire [3:0] status_clear;

    assign write_ctrl        = op_write & select_ctrl;
    assign write_mu          = op_write & select_mu;
    assign write_delay       = op_write & select_delay;
    assign write_stage       = op_write & select_tap_stage & freeze;
    assign commit            = op_write & select_commit & freeze;
    assign tap_write_dropped = op_write & (select_tap_stage | select_commit) & ~freeze;
    assign access_error      = (op_write & ~select_writable) | (op_read & ~select_mapped);
    assign status_clear      = (op_write & select_status) ? op_data[3:0] : 4'd0;

    // Counted writes reach the correlator in the cycle they are applied
    assign disturb = write_ctrl | write_mu | write_delay | (op_write & select_coef)
                   | write_stage | commit;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    // One clock gate per register, with the reset inside its enable
    wire       ctrl_clk;
    wire       mu_clk;
    wire       delay_clk;
    reg  [1:0] ctrl_value;
    reg  [4:0] mu_value;
    reg  [4:0] delay_value;

    ncf_clock_gate u_ctrl_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (write_ctrl),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (rst)
            ctrl_value <= 2'd0;
        else
            ctrl_value <= op_data[1:0];
    end

    ncf_clock_gate u_mu_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (write_mu),
        .test_enable (scan_en),
        .gated_clk   (mu_clk)
    );

    always @(posedge mu_clk) begin
        if (rst)
            mu_value <= 5'd18;
        else
            mu_value <= op_data[4:0];
    end

    ncf_clock_gate u_delay_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (write_delay),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always @(posedge delay_clk) begin
        if (rst)
            delay_value <= 5'd0;
        else
            delay_value <= op_data[4:0];
    end

    assign freeze    = ctrl_value[0];
    assign dither_en = ctrl_value[1];
    assign mu        = mu_value;
    assign s1_delay  = delay_value;

    // Stage-1 coefficients, c_0 resets to 64
    genvar coefficient;
    generate
        for (coefficient = 0; coefficient < 4; coefficient = coefficient + 1) begin : g_coef
            localparam [1:0] INDEX       = coefficient;
            localparam [7:0] RESET_VALUE = (coefficient == 0) ? 8'd64 : 8'd0;

            wire       coef_clk;
            reg  [7:0] coef_value;

            ncf_clock_gate u_gate (
                .clk         (clk),
                .rst         (rst),
                .enable      (op_write & select_coef & (op_address[1:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (coef_clk)
            );

            always @(posedge coef_clk) begin
                if (rst)
                    coef_value <= RESET_VALUE;
                else
                    coef_value <= op_data[7:0];
            end

            assign s1_coef[coefficient*8 +: 8] = coef_value;
        end
    endgenerate

    // Staged taps
    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_stage
            localparam [3:0] INDEX = tap;

            wire        stage_clk;
            reg  [13:0] stage_value;

            ncf_clock_gate u_gate (
                .clk         (clk),
                .rst         (rst),
                .enable      (write_stage & (tap_index == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                if (rst)
                    stage_value <= 14'd0;
                else
                    stage_value <= op_data[13:0];
            end

            assign stage_taps[tap*14 +: 14] = stage_value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Status and update counts
    // ------------------------------------------------------------------------

    reg  [3:0]  status;
    reg  [15:0] applied_count;
    reg  [14:0] skipped_count;
    wire [3:0]  status_set;

    // A flag set and cleared in one cycle stays set
    assign status_set = {parse_error | access_error, out_underflow, out_overflow, tap_write_dropped};

    always @(posedge clk) begin
        if (rst)
            status <= 4'd0;
        else
            status <= (status & ~status_clear) | status_set;
    end

    assign packet_error = status[3];

    always @(posedge clk) begin
        if (rst) begin
            applied_count <= 16'd0;
            skipped_count <= 15'd0;
        end else begin
            if (update_applied)
                applied_count <= applied_count + 16'd1;
            if (update_skipped)
                skipped_count <= skipped_count + 15'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read responses
    // ------------------------------------------------------------------------

    reg     [13:0] stage_read;
    reg     [13:0] tap_read;
    reg     [30:0] read_value;
    integer        index;

    always @(*) begin
        stage_read = 14'd0;
        tap_read   = 14'd0;
        for (index = 0; index < TAPS; index = index + 1) begin
            if (tap_index == index[3:0]) begin
                stage_read = stage_taps[index*14 +: 14];
                tap_read   = central_taps[index*14 +: 14];
            end
        end
    end

    always @(*) begin
        read_value = 31'd0;
        if (select_id)
            read_value = BLOCK_ID;
        if (select_ctrl)
            read_value = {29'd0, ctrl_value};
        if (select_mu)
            read_value = {26'd0, mu_value};
        if (select_delay)
            read_value = {26'd0, delay_value};
        if (select_coef)
            read_value = {23'd0, s1_coef[op_address[1:0]*8 +: 8]};
        if (select_status)
            read_value = {27'd0, status};
        if (select_updates)
            read_value = {skipped_count, applied_count};
        if (select_params)
            read_value = {26'd0, TAP_COUNT};
        if (select_tap_stage)
            read_value = {17'd0, stage_read};
        if (select_tap)
            read_value = {17'd0, tap_read};
    end

    always @(posedge clk) begin
        if (rst || link_reset)
            response_write <= 1'b0;
        else
            response_write <= op_read;
    end

    always @(posedge clk) begin
        response_data <= read_value;
    end

endmodule
