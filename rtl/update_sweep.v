// ============================================================================
// update_sweep.v   Coefficient update sweep over all beams
// ============================================================================

module update_sweep #(
    parameter TAPS = 3
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire [3:0]           mu,
    input  wire                 freeze,
    input  wire                 init_busy,
    input  wire                 engine_idle,
    input  wire                 sweep_start,
    output wire                 sweep_busy,

    output wire                 sweep_req,
    output wire                 sweep_we,
    output wire [5:0]           sweep_beam,
    output reg  [255:0]         sweep_wdata,
    input  wire                 sweep_gnt,
    input  wire                 sweep_rvalid,
    input  wire [255:0]         sweep_rdata,
    input  wire                 sweep_rflag,

    output wire                 accum_read,
    output wire                 accum_write,
    output wire [5:0]           accum_beam,
    output wire [64*TAPS-1:0]   accum_write_h,
    output wire [64*TAPS-1:0]   accum_write_v,
    input  wire [64*TAPS-1:0]   accum_h_q,
    input  wire [64*TAPS-1:0]   accum_v_q
);

    localparam WORD  = 64 * TAPS;
    localparam COEFS = 8 * TAPS;

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] DRAIN     = 3'd1;
    localparam [2:0] READ      = 3'd2;
    localparam [2:0] READ_WAIT = 3'd3;
    localparam [2:0] FIRST     = 3'd4;
    localparam [2:0] WRITE     = 3'd5;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Port order R0 R1 W0 R2 W1 ... R63 W62 W63. Beam b is computed in the
    // cycle W(b-1) is granted (beam 0 in FIRST): c' is registered there and
    // the accumulators of b are written in the next cycle. The accumulators
    // of b+1 are read in the compute cycle of b, so no two accesses meet and
    // each word stays in its read register until its write.
    reg [2:0]  state;
    reg        pending;
    reg        read_first;
    reg [6:0]  read_beam;
    reg [5:0]  coef_beam;
    reg        coef_valid;
    reg        coef_flag;
    reg [5:0]  write_beam;
    reg        write_valid;
    reg        accum_update;
    reg [3:0]  sweep_mu;
    reg        sweep_freeze;

    wire read_done  = (state == READ_WAIT) & sweep_rvalid;
    wire write_done = (state == WRITE) & sweep_gnt;
    wire compute    = coef_valid & ((state == FIRST) | write_done);
    wire last_read  = read_beam[6];

    always @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            pending      <= 1'b0;
            read_first   <= 1'b0;
            read_beam    <= 7'd0;
            coef_beam    <= 6'd0;
            coef_valid   <= 1'b0;
            write_beam   <= 6'd0;
            write_valid  <= 1'b0;
            accum_update <= 1'b0;
            sweep_mu     <= 4'd0;
            sweep_freeze <= 1'b0;
        end else begin
            read_first   <= 1'b0;
            accum_update <= compute;
            if (sweep_start)
                pending <= 1'b1;

            if (read_done) begin
                coef_valid <= 1'b1;
                coef_beam  <= read_beam[5:0];
                read_beam  <= read_beam + 7'd1;
            end else if (compute) begin
                coef_valid <= 1'b0;
            end

            if (compute) begin
                write_valid <= 1'b1;
                write_beam  <= coef_beam;
            end else if (write_done) begin
                write_valid <= 1'b0;
            end

            case (state)
                IDLE: begin
                    read_beam <= 7'd0;
                    if ((pending | sweep_start) & ~init_busy) begin
                        pending  <= 1'b0;
                        sweep_mu     <= mu;
                        sweep_freeze <= freeze;
                        state    <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (engine_idle) begin
                        read_first <= 1'b1;
                        state      <= READ;
                    end
                end
                READ: begin
                    if (sweep_gnt)
                        state <= READ_WAIT;
                end
                READ_WAIT: begin
                    if (sweep_rvalid) begin
                        if (write_valid)
                            state <= WRITE;
                        else
                            state <= FIRST;
                    end
                end
                FIRST: begin
                    state <= READ;
                end
                WRITE: begin
                    if (sweep_gnt) begin
                        if (~last_read)
                            state <= READ;
                        else if (~coef_valid)
                            state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign sweep_busy = pending | (state != IDLE);
    assign sweep_req  = (state == READ) | (state == WRITE);
    assign sweep_we   = (state == WRITE);
    assign sweep_beam = (state == WRITE) ? write_beam : read_beam[5:0];

    wire read_next = compute & (coef_beam != 6'd63);

    assign accum_read  = read_first | read_next;
    assign accum_write = accum_update;
    assign accum_beam  = accum_update ? write_beam : (compute ? coef_beam + 6'd1 : 6'd0);

    // ------------------------------------------------------------------------
    // Coefficient word
    // ------------------------------------------------------------------------

    reg  [WORD-1:0] coef;
    wire            coef_clk;

    clock_gate u_coef_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (coef_clk)
    );

    // A frozen sweep clears the accumulators of every beam, as the load flag
    // does for its own beam.
    always @(posedge coef_clk) begin
        coef      <= sweep_rdata[WORD-1:0];
        coef_flag <= sweep_rflag | sweep_freeze;
    end

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------

    // Coefficient i (I or Q part) pairs with accumulator part i of the
    // V word placed above the H word. With total = c + (a >>> MU), the
    // accumulator keeps a' = (a mod 2^MU) + ((total - c') << MU), taken to 16
    // bits. The compute cycle registers c' and the excess total - c', which
    // is nonzero only when c' saturates; the write cycle then needs just a
    // shift. A share outside -256 to 255 saturates c' by its sign alone, so
    // total is formed on 10 bits to keep the adder short.
    wire [2*WORD-1:0] accum_all = {accum_v_q, accum_h_q};
    wire [WORD-1:0]   coef_next;
    wire [2*WORD-1:0] excess_next;
    wire [2*WORD-1:0] accum_next;
    wire [15:0]       keep_mask = ~(16'hFFFF << sweep_mu);
    reg  [WORD-1:0]   coef_write;
    reg  [2*WORD-1:0] excess;

    genvar part;
    generate
        for (part = 0; part < COEFS; part = part + 1) begin : g_part
            wire signed [7:0]  coef_value  = coef[8*part +: 8];
            wire signed [15:0] accum_value = accum_all[16*part +: 16];
            wire signed [15:0] share       = accum_value >>> sweep_mu;
            wire        [8:0]  below_high  = {coef_value[7], coef_value} - 9'd127;
            wire        [8:0]  above_low   = {1'b0, ~coef_value[7], coef_value[6:0]};
            wire               near        = (share[15:8] == 8'h00) | (share[15:8] == 8'hFF);
            wire        [9:0]  total       = {{2{coef_value[7]}}, coef_value} + {share[8], share[8:0]};
            wire        [15:0] over_high   = share + {{7{below_high[8]}}, below_high};
            wire        [15:0] over_low    = share + {7'd0, above_low};
            wire               high        = near ? (~total[9] & (total[8:7] != 2'b00)) : ~share[15];
            wire               low         = near ? (total[9] & (total[8:7] != 2'b11)) : share[15];
            wire        [15:0] moved       = excess[16*part +: 16] << sweep_mu;

            assign coef_next[8*part +: 8]     = high ? 8'h7F : (low ? 8'h80 : total[7:0]);
            assign excess_next[16*part +: 16] = high ? over_high : (low ? over_low : 16'd0);
            assign accum_next[16*part +: 16]  = coef_flag ? 16'd0 : (moved | (accum_value & keep_mask));
        end
    endgenerate

    assign accum_write_h = accum_next[WORD-1:0];
    assign accum_write_v = accum_next[2*WORD-1:WORD];

    wire write_clk;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (compute),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // The select sits after the saturation, because sweep_freeze is steady
    // through the sweep and the adder path stays as it was.
    always @(posedge write_clk) begin
        coef_write <= sweep_freeze ? coef : coef_next;
        excess     <= excess_next;
    end

    always @(*) begin
        sweep_wdata = 256'd0;
        sweep_wdata[WORD-1:0] = coef_write;
    end

endmodule
