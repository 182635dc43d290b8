// ----------------------------------------------------------------------------
// ncf.v  Maypop-NCF noise cancellation and decimation top
// ----------------------------------------------------------------------------

module ncf #(
    parameter NCF_TAPS = 8
) (
    input  wire        clk_mod,
    input  wire [31:0] mod_s1_data,
    input  wire [31:0] mod_s2_data,
    output wire [7:0]  mod_dither,

    input  wire        clk_fe,
    output wire [31:0] fe_out_data,
    output wire        fe_out_valid,
    input  wire [31:0] fe_cfg_data,
    input  wire        fe_cfg_valid,
    output wire        fe_cfg_ready,
    output wire [31:0] fe_rsp_data,
    output wire        fe_rsp_valid,
    input  wire        fe_rsp_ready,

    input  wire        rst_mod_n,
    input  wire        rst_fe_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam TAP_BITS = NCF_TAPS * 14;

    // ------------------------------------------------------------------------
    // Resets and link-reset handshake
    // ------------------------------------------------------------------------

    wire rst_mod;
    wire link_request;
    wire link_reset;
    wire link_acknowledge;
    wire link_attention;
    wire link_flush;
    wire port_enable;

    ncf_mod_reset_control u_mod_reset_control (
        .clk              (clk_mod),
        .rst_n            (rst_mod_n),
        .test_mode        (test_mode),
        .link_acknowledge (link_acknowledge),
        .link_attention   (link_attention),
        .core_reset       (rst_mod),
        .link_request     (link_request),
        .link_reset       (link_reset)
    );

    ncf_fe_link_control u_fe_link_control (
        .clk              (clk_fe),
        .rst_n            (rst_fe_n),
        .test_mode        (test_mode),
        .link_request     (link_request),
        .link_acknowledge (link_acknowledge),
        .link_attention   (link_attention),
        .link_flush       (link_flush),
        .port_enable      (port_enable)
    );

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    wire                dither_en;
    wire [31:0]         s1_lanes;
    wire [31:0]         s2_lanes;
    wire [4:0]          s1_delay;
    wire [31:0]         s1_coef;
    wire [111:0]        y1_lanes;
    wire [TAP_BITS-1:0] tap_bus;
    wire                tap_load;
    wire [143:0]        residual;
    wire [95:0]         corr_residual;
    wire [31:0]         corr_s2;
    wire [15:0]         out_sample;
    wire                out_even;

    ncf_aligner u_aligner (
        .clk         (clk_mod),
        .rst         (rst_mod),
        .mod_s1_data (mod_s1_data),
        .mod_s2_data (mod_s2_data),
        .dither_en   (dither_en),
        .mod_dither  (mod_dither),
        .s1_lanes    (s1_lanes),
        .s2_lanes    (s2_lanes)
    );

    ncf_stage1 u_stage1 (
        .clk      (clk_mod),
        .rst      (rst_mod),
        .s1_lanes (s1_lanes),
        .s1_delay (s1_delay),
        .s1_coef  (s1_coef),
        .y1_lanes (y1_lanes)
    );

    ncf_cancel #(
        .TAPS (NCF_TAPS)
    ) u_cancel (
        .clk           (clk_mod),
        .rst           (rst_mod),
        .scan_en       (scan_en),
        .s2_lanes      (s2_lanes),
        .y1_lanes      (y1_lanes),
        .tap_bus       (tap_bus),
        .tap_load      (tap_load),
        .residual      (residual),
        .corr_residual (corr_residual),
        .corr_s2       (corr_s2)
    );

    ncf_decimator u_decimator (
        .clk        (clk_mod),
        .rst        (rst_mod),
        .residual   (residual),
        .out_sample (out_sample),
        .out_even   (out_even)
    );

    // ------------------------------------------------------------------------
    // Correlator and configuration
    // ------------------------------------------------------------------------

    wire                freeze;
    wire [4:0]          mu;
    wire                disturb;
    wire                packet_error;
    wire                commit;
    wire [TAP_BITS-1:0] stage_taps;
    wire [TAP_BITS-1:0] central_taps;
    wire                update_applied;
    wire                update_skipped;
    wire                word_valid;
    wire [31:0]         word_data;
    wire                word_take;
    wire [4:0]          response_count;
    wire                response_write;
    wire [30:0]         response_data;
    wire                out_overflow;
    wire                out_underflow;

    ncf_correlator #(
        .TAPS (NCF_TAPS)
    ) u_correlator (
        .clk            (clk_mod),
        .rst            (rst_mod),
        .scan_en        (scan_en),
        .corr_residual  (corr_residual),
        .corr_s2        (corr_s2),
        .freeze         (freeze),
        .mu             (mu),
        .disturb        (disturb),
        .packet_error   (packet_error),
        .commit         (commit),
        .stage_taps     (stage_taps),
        .tap_bus        (tap_bus),
        .tap_load       (tap_load),
        .central_taps   (central_taps),
        .update_applied (update_applied),
        .update_skipped (update_skipped)
    );

    ncf_config #(
        .TAPS (NCF_TAPS)
    ) u_config (
        .clk            (clk_mod),
        .rst            (rst_mod),
        .link_reset     (link_reset),
        .scan_en        (scan_en),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_take      (word_take),
        .response_count (response_count),
        .response_write (response_write),
        .response_data  (response_data),
        .out_overflow   (out_overflow),
        .out_underflow  (out_underflow),
        .update_applied (update_applied),
        .update_skipped (update_skipped),
        .central_taps   (central_taps),
        .freeze         (freeze),
        .dither_en      (dither_en),
        .mu             (mu),
        .s1_delay       (s1_delay),
        .s1_coef        (s1_coef),
        .disturb        (disturb),
        .packet_error   (packet_error),
        .commit         (commit),
        .stage_taps     (stage_taps)
    );

    // ------------------------------------------------------------------------
    // Clock crossings
    // ------------------------------------------------------------------------

    ncf_config_crossing u_config_crossing (
        .clk_fe       (clk_fe),
        .link_flush   (link_flush),
        .port_enable  (port_enable),
        .fe_cfg_data  (fe_cfg_data),
        .fe_cfg_valid (fe_cfg_valid),
        .fe_cfg_ready (fe_cfg_ready),
        .clk_mod      (clk_mod),
        .link_reset   (link_reset),
        .word_take    (word_take),
        .word_valid   (word_valid),
        .word_data    (word_data)
    );

    ncf_response_crossing u_response_crossing (
        .clk_mod        (clk_mod),
        .link_reset     (link_reset),
        .response_write (response_write),
        .response_data  (response_data),
        .response_count (response_count),
        .clk_fe         (clk_fe),
        .link_flush     (link_flush),
        .port_enable    (port_enable),
        .fe_rsp_ready   (fe_rsp_ready),
        .fe_rsp_data    (fe_rsp_data),
        .fe_rsp_valid   (fe_rsp_valid)
    );

    ncf_output_crossing u_output_crossing (
        .clk_mod         (clk_mod),
        .link_reset      (link_reset),
        .out_sample      (out_sample),
        .out_even        (out_even),
        .overflow_event  (out_overflow),
        .underflow_event (out_underflow),
        .clk_fe          (clk_fe),
        .link_flush      (link_flush),
        .port_enable     (port_enable),
        .fe_out_data     (fe_out_data),
        .fe_out_valid    (fe_out_valid)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after synthesis
    wire unused_scan_in = &{1'b0, scan_in};

    assign scan_out = 16'd0;

endmodule
