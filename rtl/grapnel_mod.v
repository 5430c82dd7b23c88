// ============================================================================
// grapnel_mod.v   Dual-polarization modulator slice, top level
// ============================================================================

module grapnel_mod #(
    parameter TAPS = 2
) (
    input  wire        clk_sym,
    input  wire        rst_sym_n,
    input  wire        clk_rpt,
    input  wire        rst_rpt_n,
    input  wire        clk_ring,
    input  wire        rst_ring_n,

    input  wire [19:0] s_axis_h_tdata,
    input  wire [22:0] s_axis_h_tuser,
    input  wire        s_axis_h_tvalid,
    output wire        s_axis_h_tready,
    input  wire [19:0] s_axis_v_tdata,
    input  wire [22:0] s_axis_v_tuser,
    input  wire        s_axis_v_tvalid,
    output wire        s_axis_v_tready,
    input  wire        sf_strobe,

    output wire [23:0] m_axis_h_tdata,
    output wire [8:0]  m_axis_h_tuser,
    output wire        m_axis_h_tvalid,
    output wire [23:0] m_axis_v_tdata,
    output wire [8:0]  m_axis_v_tuser,
    output wire        m_axis_v_tvalid,

    input  wire [63:0] rpt_data,
    input  wire        rpt_valid,
    output wire        rpt_ready,

    input  wire [31:0] ring_in_data,
    input  wire        ring_in_sop,
    input  wire        ring_in_valid,
    output wire        ring_in_ready,
    output wire [31:0] ring_out_data,
    output wire        ring_out_sop,
    output wire        ring_out_valid,
    input  wire        ring_out_ready,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each pin is synchronized into every domain that it reaches. The
    // foreign resets clear only the crossings of the receiving domain.
    wire rst_sym;
    wire rst_rpt_in_sym;
    wire rst_ring_in_sym;
    wire rst_rpt;
    wire rst_sym_in_rpt;
    wire rst_ring;
    wire rst_sym_in_ring;

    reset_synchronizer u_rst_sym (
        .clk      (clk_sym),
        .rst_n_in (rst_sym_n),
        .rst_out  (rst_sym)
    );

    reset_synchronizer u_rst_rpt_in_sym (
        .clk      (clk_sym),
        .rst_n_in (rst_rpt_n),
        .rst_out  (rst_rpt_in_sym)
    );

    reset_synchronizer u_rst_ring_in_sym (
        .clk      (clk_sym),
        .rst_n_in (rst_ring_n),
        .rst_out  (rst_ring_in_sym)
    );

    reset_synchronizer u_rst_rpt (
        .clk      (clk_rpt),
        .rst_n_in (rst_rpt_n),
        .rst_out  (rst_rpt)
    );

    reset_synchronizer u_rst_sym_in_rpt (
        .clk      (clk_rpt),
        .rst_n_in (rst_sym_n),
        .rst_out  (rst_sym_in_rpt)
    );

    reset_synchronizer u_rst_ring (
        .clk      (clk_ring),
        .rst_n_in (rst_ring_n),
        .rst_out  (rst_ring)
    );

    reset_synchronizer u_rst_sym_in_ring (
        .clk      (clk_ring),
        .rst_n_in (rst_sym_n),
        .rst_out  (rst_sym_in_ring)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // sequencer timeline to both framers
    wire [1:0]  tl_kind;
    wire [9:0]  tl_index;
    wire        tl_sf_start;
    wire        tl_dwell_start;
    wire [5:0]  tl_beam;
    wire [5:0]  tl_next_beam;
    wire        tl_next_valid;
    wire [26:0] tl_data_left;
    wire [17:0] seed_h;
    wire [17:0] seed_v;

    // framer output stream
    wire [19:0] frm_h_symbol;
    wire [8:0]  frm_h_marks;
    wire        frm_h_valid;
    wire [19:0] frm_v_symbol;
    wire [8:0]  frm_v_marks;
    wire        frm_v_valid;
    wire        expired_h;
    wire        expired_v;
    wire        underrun_h;
    wire        underrun_v;

    // aligned stream
    wire [23:0] aln_h_symbol;
    wire [8:0]  aln_h_marks;
    wire        aln_h_valid;
    wire [23:0] aln_v_symbol;
    wire [8:0]  aln_v_marks;
    wire        aln_v_valid;

    // sequencer to coefficient banks and adaptation
    wire        sf_swap;
    wire        prefetch_req;
    wire [5:0]  prefetch_beam;
    wire        running;
    wire        plan_bank;
    wire [23:0] sfn;
    wire        plan_ready;
    wire        plan_ready_clear;
    wire        log_we;
    wire [7:0]  log_index;
    wire [31:0] log_wdata;

    // coefficient word for the next dwell
    wire [255:0] next_word;
    wire         coef_bank;
    wire         coef_init_busy;
    wire         sweep_start;

    // update sweep port on the coefficient banks
    wire         sweep_req;
    wire         sweep_we;
    wire [5:0]   sweep_beam;
    wire [255:0] sweep_wdata;
    wire         sweep_gnt;
    wire         sweep_rvalid;
    wire [255:0] sweep_rdata;
    wire         sweep_rflag;

    // register windows
    wire         plan_ring_req;
    wire         plan_ring_we;
    wire [7:0]   plan_ring_addr;
    wire [31:0]  plan_ring_wdata;
    wire         plan_ring_gnt;
    wire         plan_ring_rvalid;
    wire [31:0]  plan_ring_rdata;

    wire         coef_ring_req;
    wire         coef_ring_we;
    wire         coef_ring_active;
    wire [5:0]   coef_ring_beam;
    wire [255:0] coef_ring_wdata;
    wire         coef_ring_gnt;
    wire         coef_ring_rvalid;
    wire [255:0] coef_ring_rdata;

    wire         adapt_ring_req;
    wire [1:0]   adapt_ring_sel;
    wire [7:0]   adapt_ring_addr;
    wire         adapt_ring_gnt;
    wire         adapt_ring_rvalid;
    wire [255:0] adapt_ring_rdata;

    // register fields
    wire [3:0]   mu;
    wire [2:0]   log_shift;
    wire         freeze;
    wire         unmatched;
    wire         adapt_init_busy;
    wire         update_sweep_busy;
    wire [3:0]   pi_kp;
    wire [3:0]   pi_ki;
    wire         timing_error_we;
    wire [15:0]  timing_error;
    wire         v_delay_we;
    wire [12:0]  v_delay_wdata;
    wire [12:0]  v_delay;

    // ring node to register file
    wire         reg_req_toggle;
    wire         reg_req_we;
    wire [31:0]  reg_req_addr;
    wire [31:0]  reg_req_wdata;
    wire         reg_ack_toggle;
    wire [1:0]   reg_ack_status;
    wire [31:0]  reg_ack_rdata;

    // ------------------------------------------------------------------------
    // Symbol path
    // ------------------------------------------------------------------------

    dwell_sequencer u_dwell_sequencer (
        .clk               (clk_sym),
        .rst               (rst_sym),
        .scan_en           (scan_en),
        .sf_strobe         (sf_strobe),
        .plan_ready        (plan_ready),
        .plan_ready_clear  (plan_ready_clear),
        .running           (running),
        .plan_bank         (plan_bank),
        .sfn               (sfn),
        .log_shift         (log_shift),
        .tl_kind           (tl_kind),
        .tl_index          (tl_index),
        .tl_sf_start       (tl_sf_start),
        .tl_dwell_start    (tl_dwell_start),
        .tl_beam           (tl_beam),
        .tl_next_beam      (tl_next_beam),
        .tl_next_valid     (tl_next_valid),
        .tl_data_left      (tl_data_left),
        .seed_h            (seed_h),
        .seed_v            (seed_v),
        .sf_swap           (sf_swap),
        .prefetch_req      (prefetch_req),
        .prefetch_beam     (prefetch_beam),
        .log_we            (log_we),
        .log_index         (log_index),
        .log_wdata         (log_wdata),
        .plan_ring_req     (plan_ring_req),
        .plan_ring_we      (plan_ring_we),
        .plan_ring_addr    (plan_ring_addr),
        .plan_ring_wdata   (plan_ring_wdata),
        .plan_ring_gnt     (plan_ring_gnt),
        .plan_ring_rvalid  (plan_ring_rvalid),
        .plan_ring_rdata   (plan_ring_rdata)
    );

    framer u_framer_h (
        .clk             (clk_sym),
        .rst             (rst_sym),
        .scan_en         (scan_en),
        .s_axis_tdata    (s_axis_h_tdata),
        .s_axis_tuser    (s_axis_h_tuser),
        .s_axis_tvalid   (s_axis_h_tvalid),
        .s_axis_tready   (s_axis_h_tready),
        .tl_kind         (tl_kind),
        .tl_index        (tl_index),
        .tl_sf_start     (tl_sf_start),
        .tl_dwell_start  (tl_dwell_start),
        .tl_beam         (tl_beam),
        .tl_next_beam    (tl_next_beam),
        .tl_next_valid   (tl_next_valid),
        .tl_data_left    (tl_data_left),
        .seed            (seed_h),
        .pilot_v         (1'b0),
        .symbol          (frm_h_symbol),
        .marks           (frm_h_marks),
        .valid           (frm_h_valid),
        .expired         (expired_h),
        .underrun        (underrun_h)
    );

    framer u_framer_v (
        .clk             (clk_sym),
        .rst             (rst_sym),
        .scan_en         (scan_en),
        .s_axis_tdata    (s_axis_v_tdata),
        .s_axis_tuser    (s_axis_v_tuser),
        .s_axis_tvalid   (s_axis_v_tvalid),
        .s_axis_tready   (s_axis_v_tready),
        .tl_kind         (tl_kind),
        .tl_index        (tl_index),
        .tl_sf_start     (tl_sf_start),
        .tl_dwell_start  (tl_dwell_start),
        .tl_beam         (tl_beam),
        .tl_next_beam    (tl_next_beam),
        .tl_next_valid   (tl_next_valid),
        .tl_data_left    (tl_data_left),
        .seed            (seed_v),
        .pilot_v         (1'b1),
        .symbol          (frm_v_symbol),
        .marks           (frm_v_marks),
        .valid           (frm_v_valid),
        .expired         (expired_v),
        .underrun        (underrun_v)
    );

    alignment u_alignment (
        .clk             (clk_sym),
        .rst             (rst_sym),
        .scan_en         (scan_en),
        .h_symbol        (frm_h_symbol),
        .h_marks         (frm_h_marks),
        .h_valid         (frm_h_valid),
        .v_symbol        (frm_v_symbol),
        .v_marks         (frm_v_marks),
        .v_valid         (frm_v_valid),
        .pi_kp           (pi_kp),
        .pi_ki           (pi_ki),
        .timing_error_we (timing_error_we),
        .timing_error    (timing_error),
        .v_delay_we      (v_delay_we),
        .v_delay_wdata   (v_delay_wdata),
        .v_delay         (v_delay),
        .h_out_symbol    (aln_h_symbol),
        .h_out_marks     (aln_h_marks),
        .h_out_valid     (aln_h_valid),
        .v_out_symbol    (aln_v_symbol),
        .v_out_marks     (aln_v_marks),
        .v_out_valid     (aln_v_valid)
    );

    prefilter #(
        .TAPS (TAPS)
    ) u_prefilter (
        .clk             (clk_sym),
        .rst             (rst_sym),
        .scan_en         (scan_en),
        .h_symbol        (aln_h_symbol),
        .h_marks         (aln_h_marks),
        .h_valid         (aln_h_valid),
        .v_symbol        (aln_v_symbol),
        .v_marks         (aln_v_marks),
        .v_valid         (aln_v_valid),
        .next_word       (next_word),
        .m_axis_h_tdata  (m_axis_h_tdata),
        .m_axis_h_tuser  (m_axis_h_tuser),
        .m_axis_h_tvalid (m_axis_h_tvalid),
        .m_axis_v_tdata  (m_axis_v_tdata),
        .m_axis_v_tuser  (m_axis_v_tuser),
        .m_axis_v_tvalid (m_axis_v_tvalid)
    );

    coefficient_banks u_coefficient_banks (
        .clk              (clk_sym),
        .rst              (rst_sym),
        .scan_en          (scan_en),
        .running          (running),
        .sf_swap          (sf_swap),
        .prefetch_req     (prefetch_req),
        .prefetch_beam    (prefetch_beam),
        .next_word        (next_word),
        .coef_bank        (coef_bank),
        .init_busy        (coef_init_busy),
        .sweep_start      (sweep_start),
        .sweep_req        (sweep_req),
        .sweep_we         (sweep_we),
        .sweep_beam       (sweep_beam),
        .sweep_wdata      (sweep_wdata),
        .sweep_gnt        (sweep_gnt),
        .sweep_rvalid     (sweep_rvalid),
        .sweep_rdata      (sweep_rdata),
        .sweep_rflag      (sweep_rflag),
        .coef_ring_req    (coef_ring_req),
        .coef_ring_we     (coef_ring_we),
        .coef_ring_active (coef_ring_active),
        .coef_ring_beam   (coef_ring_beam),
        .coef_ring_wdata  (coef_ring_wdata),
        .coef_ring_gnt    (coef_ring_gnt),
        .coef_ring_rvalid (coef_ring_rvalid),
        .coef_ring_rdata  (coef_ring_rdata)
    );

    // ------------------------------------------------------------------------
    // Adaptation
    // ------------------------------------------------------------------------

    adaptation #(
        .TAPS (TAPS)
    ) u_adaptation (
        .clk_rpt           (clk_rpt),
        .rst_rpt           (rst_rpt),
        .rst_sym_in_rpt    (rst_sym_in_rpt),
        .clk_sym           (clk_sym),
        .rst_sym           (rst_sym),
        .rst_rpt_in_sym    (rst_rpt_in_sym),
        .scan_en           (scan_en),
        .rpt_data          (rpt_data),
        .rpt_valid         (rpt_valid),
        .rpt_ready         (rpt_ready),
        .mu                (mu),
        .freeze            (freeze),
        .unmatched         (unmatched),
        .init_busy         (adapt_init_busy),
        .sweep_busy        (update_sweep_busy),
        .log_shift         (log_shift),
        .log_we            (log_we),
        .log_index         (log_index),
        .log_wdata         (log_wdata),
        .sweep_start       (sweep_start),
        .sweep_req         (sweep_req),
        .sweep_we          (sweep_we),
        .sweep_beam        (sweep_beam),
        .sweep_wdata       (sweep_wdata),
        .sweep_gnt         (sweep_gnt),
        .sweep_rvalid      (sweep_rvalid),
        .sweep_rdata       (sweep_rdata),
        .sweep_rflag       (sweep_rflag),
        .adapt_ring_req    (adapt_ring_req),
        .adapt_ring_sel    (adapt_ring_sel),
        .adapt_ring_addr   (adapt_ring_addr),
        .adapt_ring_gnt    (adapt_ring_gnt),
        .adapt_ring_rvalid (adapt_ring_rvalid),
        .adapt_ring_rdata  (adapt_ring_rdata)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    ring_slave u_ring_slave (
        .clk              (clk_ring),
        .rst              (rst_ring),
        .rst_sym_in_ring  (rst_sym_in_ring),
        .scan_en          (scan_en),
        .ring_in_data     (ring_in_data),
        .ring_in_sop      (ring_in_sop),
        .ring_in_valid    (ring_in_valid),
        .ring_in_ready    (ring_in_ready),
        .ring_out_data    (ring_out_data),
        .ring_out_sop     (ring_out_sop),
        .ring_out_valid   (ring_out_valid),
        .ring_out_ready   (ring_out_ready),
        .req_toggle       (reg_req_toggle),
        .req_we           (reg_req_we),
        .req_addr         (reg_req_addr),
        .req_wdata        (reg_req_wdata),
        .ack_toggle       (reg_ack_toggle),
        .ack_status       (reg_ack_status),
        .ack_rdata        (reg_ack_rdata)
    );

    register_file #(
        .TAPS (TAPS)
    ) u_register_file (
        .clk               (clk_sym),
        .rst               (rst_sym),
        .rst_ring_in_sym   (rst_ring_in_sym),
        .scan_en           (scan_en),
        .req_toggle        (reg_req_toggle),
        .req_we            (reg_req_we),
        .req_addr          (reg_req_addr),
        .req_wdata         (reg_req_wdata),
        .ack_toggle        (reg_ack_toggle),
        .ack_status        (reg_ack_status),
        .ack_rdata         (reg_ack_rdata),
        .plan_ready        (plan_ready),
        .plan_ready_clear  (plan_ready_clear),
        .running           (running),
        .plan_bank         (plan_bank),
        .coef_bank         (coef_bank),
        .init_busy         (coef_init_busy | adapt_init_busy),
        .sweep_busy        (update_sweep_busy),
        .sfn               (sfn),
        .mu                (mu),
        .log_shift         (log_shift),
        .freeze            (freeze),
        .pi_kp             (pi_kp),
        .pi_ki             (pi_ki),
        .timing_error_we   (timing_error_we),
        .timing_error      (timing_error),
        .v_delay_we        (v_delay_we),
        .v_delay_wdata     (v_delay_wdata),
        .v_delay           (v_delay),
        .unmatched         (unmatched),
        .expired_h         (expired_h),
        .expired_v         (expired_v),
        .underrun_h        (underrun_h),
        .underrun_v        (underrun_v),
        .plan_ring_req     (plan_ring_req),
        .plan_ring_we      (plan_ring_we),
        .plan_ring_addr    (plan_ring_addr),
        .plan_ring_wdata   (plan_ring_wdata),
        .plan_ring_gnt     (plan_ring_gnt),
        .plan_ring_rvalid  (plan_ring_rvalid),
        .plan_ring_rdata   (plan_ring_rdata),
        .coef_ring_req     (coef_ring_req),
        .coef_ring_we      (coef_ring_we),
        .coef_ring_active  (coef_ring_active),
        .coef_ring_beam    (coef_ring_beam),
        .coef_ring_wdata   (coef_ring_wdata),
        .coef_ring_gnt     (coef_ring_gnt),
        .coef_ring_rvalid  (coef_ring_rvalid),
        .coef_ring_rdata   (coef_ring_rdata),
        .adapt_ring_req    (adapt_ring_req),
        .adapt_ring_sel    (adapt_ring_sel),
        .adapt_ring_addr   (adapt_ring_addr),
        .adapt_ring_gnt    (adapt_ring_gnt),
        .adapt_ring_rvalid (adapt_ring_rvalid),
        .adapt_ring_rdata  (adapt_ring_rdata)
    );

    // scan chains are stitched after placement
    assign scan_out = 16'b0;

endmodule
