// ============================================================================
// adaptation.v   Report crossing, correlation and coefficient update
// ============================================================================

module adaptation #(
    parameter TAPS = 3
) (
    input  wire         clk_rpt,
    input  wire         rst_rpt,
    input  wire         rst_sym_in_rpt,
    input  wire         clk_sym,
    input  wire         rst_sym,
    input  wire         rst_rpt_in_sym,
    input  wire         scan_en,

    input  wire [63:0]  rpt_data,
    input  wire         rpt_valid,
    output wire         rpt_ready,

    input  wire [3:0]   mu,
    input  wire         freeze,
    output wire         unmatched,
    output wire         init_busy,
    output wire         sweep_busy,
    input  wire [2:0]   log_shift,

    input  wire         log_we,
    input  wire [7:0]   log_index,
    input  wire [31:0]  log_wdata,

    input  wire         sweep_start,
    output wire         sweep_req,
    output wire         sweep_we,
    output wire [5:0]   sweep_beam,
    output wire [255:0] sweep_wdata,
    input  wire         sweep_gnt,
    input  wire         sweep_rvalid,
    input  wire [255:0] sweep_rdata,
    input  wire         sweep_rflag,

    input  wire         adapt_ring_req,
    input  wire [1:0]   adapt_ring_sel,
    input  wire [7:0]   adapt_ring_addr,
    output wire         adapt_ring_gnt,
    output wire         adapt_ring_rvalid,
    output wire [255:0] adapt_ring_rdata
);

    localparam WORD = 64 * TAPS;

    // ------------------------------------------------------------------------
    // Crossing resets
    // ------------------------------------------------------------------------

    // Either reset pin clears both sides. The clk_sym copy of a pin asserts
    // and releases before the clk_rpt copy, so the clk_sym side is already
    // held while the clk_rpt pointers jump to zero, and sees them at zero
    // when it is released.
    wire crossing_rst_rpt = rst_rpt | rst_sym_in_rpt;
    wire crossing_rst_sym = rst_sym | rst_rpt_in_sym;

    reg  sym_open;
    wire sym_open_rpt;

    always @(posedge clk_sym) begin
        if (crossing_rst_sym)
            sym_open <= 1'b0;
        else
            sym_open <= ~init_busy;
    end

    synchronizer #(
        .WIDTH (1)
    ) u_open_sync (
        .clk (clk_rpt),
        .d   (sym_open),
        .q   (sym_open_rpt)
    );

    // ------------------------------------------------------------------------
    // Report FIFO and crossing
    // ------------------------------------------------------------------------

    wire        cross_push;
    wire [60:0] cross_data;
    wire [3:0]  cross_level;
    wire        head_valid;
    wire [60:0] head_data;
    wire        head_pop;

    report_fifo u_report_fifo (
        .clk         (clk_rpt),
        .rst         (crossing_rst_rpt),
        .sym_open    (sym_open_rpt),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (rpt_ready),
        .cross_level (cross_level),
        .cross_push  (cross_push),
        .cross_data  (cross_data)
    );

    report_crossing #(
        .WIDTH (61)
    ) u_report_crossing (
        .write_clk   (clk_rpt),
        .write_rst   (crossing_rst_rpt),
        .scan_en     (scan_en),
        .push        (cross_push),
        .push_data   (cross_data),
        .write_level (cross_level),
        .read_clk    (clk_sym),
        .read_rst    (crossing_rst_sym),
        .pop         (head_pop),
        .head_valid  (head_valid),
        .head_data   (head_data)
    );

    // ------------------------------------------------------------------------
    // Report engine
    // ------------------------------------------------------------------------

    wire            engine_log_read;
    wire [7:0]      engine_log_index;
    wire            engine_accum_read;
    wire            engine_read_pol;
    wire [5:0]      engine_read_beam;
    wire            engine_accum_write;
    wire            engine_write_pol;
    wire [5:0]      engine_write_beam;
    wire [WORD-1:0] engine_write_data;
    wire            engine_idle;

    wire [8:0]      log_entry;
    wire [WORD-1:0] accum_h_q;
    wire [WORD-1:0] accum_v_q;

    report_engine #(
        .TAPS (TAPS)
    ) u_report_engine (
        .clk              (clk_sym),
        .rst              (rst_sym),
        .scan_en          (scan_en),
        .enable           (~init_busy & ~sweep_busy),
        .log_we           (log_we),
        .head_valid       (head_valid),
        .head_data        (head_data),
        .pop              (head_pop),
        .log_read         (engine_log_read),
        .log_read_index   (engine_log_index),
        .accum_read       (engine_accum_read),
        .accum_read_pol   (engine_read_pol),
        .accum_read_beam  (engine_read_beam),
        .accum_write      (engine_accum_write),
        .accum_write_pol  (engine_write_pol),
        .accum_write_beam (engine_write_beam),
        .accum_write_data (engine_write_data),
        .log_entry        (log_entry),
        .accum_h_q        (accum_h_q),
        .accum_v_q        (accum_v_q),
        .idle             (engine_idle),
        .unmatched        (unmatched)
    );

    // ------------------------------------------------------------------------
    // Update sweep
    // ------------------------------------------------------------------------

    wire            sweep_accum_read;
    wire            sweep_accum_write;
    wire [5:0]      sweep_accum_beam;
    wire [WORD-1:0] sweep_write_h;
    wire [WORD-1:0] sweep_write_v;

    update_sweep #(
        .TAPS (TAPS)
    ) u_update_sweep (
        .clk           (clk_sym),
        .rst           (rst_sym),
        .scan_en       (scan_en),
        .mu            (mu),
        .freeze        (freeze),
        .init_busy     (init_busy),
        .engine_idle   (engine_idle),
        .sweep_start   (sweep_start),
        .sweep_busy    (sweep_busy),
        .sweep_req     (sweep_req),
        .sweep_we      (sweep_we),
        .sweep_beam    (sweep_beam),
        .sweep_wdata   (sweep_wdata),
        .sweep_gnt     (sweep_gnt),
        .sweep_rvalid  (sweep_rvalid),
        .sweep_rdata   (sweep_rdata),
        .sweep_rflag   (sweep_rflag),
        .accum_read    (sweep_accum_read),
        .accum_write   (sweep_accum_write),
        .accum_beam    (sweep_accum_beam),
        .accum_write_h (sweep_write_h),
        .accum_write_v (sweep_write_v),
        .accum_h_q     (accum_h_q),
        .accum_v_q     (accum_v_q)
    );

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    adaptation_memory #(
        .TAPS (TAPS)
    ) u_memory (
        .clk                (clk_sym),
        .rst                (rst_sym),
        .scan_en            (scan_en),
        .init_busy          (init_busy),
        .log_we             (log_we),
        .log_index          (log_index),
        .log_wdata          (log_wdata),
        .engine_log_read    (engine_log_read),
        .engine_log_index   (engine_log_index),
        .engine_accum_read  (engine_accum_read),
        .engine_read_pol    (engine_read_pol),
        .engine_read_beam   (engine_read_beam),
        .engine_accum_write (engine_accum_write),
        .engine_write_pol   (engine_write_pol),
        .engine_write_beam  (engine_write_beam),
        .engine_write_data  (engine_write_data),
        .sweep_busy         (sweep_busy),
        .sweep_accum_read   (sweep_accum_read),
        .sweep_accum_write  (sweep_accum_write),
        .sweep_accum_beam   (sweep_accum_beam),
        .sweep_write_h      (sweep_write_h),
        .sweep_write_v      (sweep_write_v),
        .log_entry          (log_entry),
        .accum_h_q          (accum_h_q),
        .accum_v_q          (accum_v_q),
        .adapt_ring_req     (adapt_ring_req),
        .adapt_ring_sel     (adapt_ring_sel),
        .adapt_ring_addr    (adapt_ring_addr),
        .adapt_ring_gnt     (adapt_ring_gnt),
        .adapt_ring_rvalid  (adapt_ring_rvalid),
        .adapt_ring_rdata   (adapt_ring_rdata)
    );

endmodule
