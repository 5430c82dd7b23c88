// ============================================================================
// register_file.v   Register map and memory windows behind the ring
// ============================================================================

module register_file #(
    parameter TAPS = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_ring_in_sym,
    input  wire         scan_en,

    input  wire         req_toggle,
    input  wire         req_we,
    input  wire [31:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output wire         ack_toggle,
    output wire [1:0]   ack_status,
    output wire [31:0]  ack_rdata,

    output wire         plan_ready,
    input  wire         plan_ready_clear,
    input  wire         running,
    input  wire         plan_bank,
    input  wire         coef_bank,
    input  wire         init_busy,
    input  wire         sweep_busy,
    input  wire [23:0]  sfn,
    output wire [3:0]   mu,
    output wire [2:0]   log_shift,
    output wire         freeze,
    output wire [3:0]   pi_kp,
    output wire [3:0]   pi_ki,
    output reg          timing_error_we,
    output wire [15:0]  timing_error,
    output reg          v_delay_we,
    output wire [12:0]  v_delay_wdata,
    input  wire [12:0]  v_delay,
    input  wire         unmatched,
    input  wire         expired_h,
    input  wire         expired_v,
    input  wire         underrun_h,
    input  wire         underrun_v,

    output reg          plan_ring_req,
    output wire         plan_ring_we,
    output wire [7:0]   plan_ring_addr,
    output wire [31:0]  plan_ring_wdata,
    input  wire         plan_ring_gnt,
    input  wire         plan_ring_rvalid,
    input  wire [31:0]  plan_ring_rdata,

    output reg          coef_ring_req,
    output wire         coef_ring_we,
    output wire         coef_ring_active,
    output wire [5:0]   coef_ring_beam,
    output wire [255:0] coef_ring_wdata,
    input  wire         coef_ring_gnt,
    input  wire         coef_ring_rvalid,
    input  wire [255:0] coef_ring_rdata,

    output reg          adapt_ring_req,
    output wire [1:0]   adapt_ring_sel,
    output wire [7:0]   adapt_ring_addr,
    input  wire         adapt_ring_gnt,
    input  wire         adapt_ring_rvalid,
    input  wire [255:0] adapt_ring_rdata
);

    localparam [7:0]  TAPS_FIELD    = TAPS[7:0];
    localparam [1:0]  STATUS_DONE   = 2'd0;
    localparam [1:0]  STATUS_NONE   = 2'd2;
    // Reset value of the returned status. A reset drops ack_toggle back to
    // 0, which the ring node can take for an answer before its own copy of
    // the reset arrives, and such an answer must read as refused.
    localparam [1:0]  STATUS_RESET  = 2'd1;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] ACCESS = 2'd1;
    localparam [1:0] GRANT  = 2'd2;
    localparam [1:0] READ   = 2'd3;

    // ------------------------------------------------------------------------
    // Crossing, symbol side
    // ------------------------------------------------------------------------

    // Only the crossing resets with the ring. An access that has started
    // runs to its end, and its answer is dropped if the crossing was reset.
    wire crossing_reset = rst | rst_ring_in_sym;
    wire request_sync;
    reg  request_seen;
    reg  [1:0] state;

    synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (req_toggle),
        .q   (request_sync)
    );

    wire start = (state == IDLE) & ~crossing_reset & (request_sync != request_seen);

    always @(posedge clk) begin
        if (crossing_reset)
            request_seen <= 1'b0;
        else if (start)
            request_seen <= request_sync;
    end

    // request capture
    reg         request_we;
    reg  [31:0] address;
    reg  [31:0] request_wdata;
    wire        request_clk;

    clock_gate u_request_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_we    <= req_we;
        address       <= req_addr;
        request_wdata <= req_wdata;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire low_page     = (address[31:12] == 20'd0);
    wire in_registers = low_page & (address[11:4] == 8'h00);
    wire plan_window  = low_page & (address[11:8] == 4'h1);
    wire coef_window  = low_page & (address[11:10] == 2'b01);
    wire accum_window = low_page & (address[11:10] == 2'b10);
    wire log_window   = low_page & (address[11:8] == 4'hC);
    wire coef_active  = address[9];
    wire [2:0] word   = address[2:0];

    reg register_hit;

    always @(*) begin
        case (address[3:0])
            4'h7:    register_hit = 1'b0;
            4'hB:    register_hit = 1'b0;
            4'hD:    register_hit = 1'b0;
            4'hE:    register_hit = 1'b0;
            4'hF:    register_hit = 1'b0;
            default: register_hit = in_registers;
        endcase
    end

    wire mapped = register_hit | plan_window | coef_window | accum_window | log_window;

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    wire access          = (state == ACCESS);
    wire register_write  = access & request_we & in_registers;
    wire stage_write     = access & request_we & coef_window & ~coef_active;
    wire plan_access     = plan_window;
    wire coef_access     = coef_window & (~request_we | (~coef_active & (word == 3'd7)));
    wire adapt_access    = (accum_window | log_window) & ~request_we;
    wire memory_access   = plan_access | coef_access | adapt_access;

    wire granted = (plan_ring_req & plan_ring_gnt) | (coef_ring_req & coef_ring_gnt) | (adapt_ring_req & adapt_ring_gnt);
    wire read_valid = plan_window ? plan_ring_rvalid : (coef_window ? coef_ring_rvalid : adapt_ring_rvalid);

    wire done = (access & ~memory_access) | (state == GRANT & granted & request_we) | (state == READ & read_valid);

    always @(posedge clk) begin
        if (rst) begin
            state          <= IDLE;
            plan_ring_req  <= 1'b0;
            coef_ring_req  <= 1'b0;
            adapt_ring_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start)
                        state <= ACCESS;
                end
                ACCESS: begin
                    state          <= memory_access ? GRANT : IDLE;
                    plan_ring_req  <= plan_access;
                    coef_ring_req  <= coef_access;
                    adapt_ring_req <= adapt_access;
                end
                GRANT: begin
                    if (granted) begin
                        state          <= request_we ? IDLE : READ;
                        plan_ring_req  <= 1'b0;
                        coef_ring_req  <= 1'b0;
                        adapt_ring_req <= 1'b0;
                    end
                end
                default: begin
                    if (read_valid)
                        state <= IDLE;
                end
            endcase
        end
    end

    // window ports
    assign plan_ring_we     = request_we;
    assign plan_ring_addr   = address[7:0];
    assign plan_ring_wdata  = request_wdata;
    assign coef_ring_we     = request_we;
    assign coef_ring_active = coef_active;
    assign coef_ring_beam   = address[8:3];
    assign adapt_ring_sel   = log_window ? 2'd2 : {1'b0, address[9]};
    assign adapt_ring_addr  = log_window ? address[7:0] : {2'b00, address[8:3]};

    // ------------------------------------------------------------------------
    // Control and configuration
    // ------------------------------------------------------------------------

    wire control_write = register_write & (address[3:0] == 4'h1);
    wire adapt_write   = register_write & (address[3:0] == 4'h3);
    wire gain_write    = register_write & (address[3:0] == 4'h4);
    wire error_write   = register_write & (address[3:0] == 4'h5);
    wire delay_write   = register_write & (address[3:0] == 4'h6);
    wire control_clk;
    wire adapt_clk;
    wire gain_clk;
    reg        plan_ready_bit;
    reg  [7:0] adapt_field;
    reg  [7:0] gain_field;

    clock_gate u_control_gate (
        .clk       (clk),
        .enable    (control_write | plan_ready_clear | rst),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    // A write of 1 that meets the clear from the swap wins, so the new plan
    // waits for the next strobe.
    always @(posedge control_clk) begin
        if (rst)
            plan_ready_bit <= 1'b0;
        else if (control_write)
            plan_ready_bit <= request_wdata[0];
        else
            plan_ready_bit <= 1'b0;
    end

    clock_gate u_adapt_gate (
        .clk       (clk),
        .enable    (adapt_write | rst),
        .scan_en   (scan_en),
        .gated_clk (adapt_clk)
    );

    always @(posedge adapt_clk) begin
        if (rst)
            adapt_field <= {1'b0, 3'd2, 4'd8};
        else
            adapt_field <= request_wdata[7:0];
    end

    clock_gate u_gain_gate (
        .clk       (clk),
        .enable    (gain_write | rst),
        .scan_en   (scan_en),
        .gated_clk (gain_clk)
    );

    always @(posedge gain_clk) begin
        if (rst)
            gain_field <= {4'd8, 4'd4};
        else
            gain_field <= request_wdata[7:0];
    end

    assign plan_ready = plan_ready_bit;
    assign mu         = adapt_field[3:0];
    assign log_shift  = adapt_field[6:4];
    assign freeze     = adapt_field[7];
    assign pi_kp      = gain_field[3:0];
    assign pi_ki      = gain_field[7:4];

    // alignment loop strobes
    always @(posedge clk) begin
        if (rst) begin
            timing_error_we <= 1'b0;
            v_delay_we      <= 1'b0;
        end else begin
            timing_error_we <= error_write;
            v_delay_we      <= delay_write;
        end
    end

    assign timing_error  = request_wdata[15:0];
    assign v_delay_wdata = request_wdata[12:0];

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    wire [15:0] unmatched_count;
    wire [15:0] expired_h_count;
    wire [15:0] expired_v_count;
    wire [15:0] underrun_h_count;
    wire [15:0] underrun_v_count;
    wire unmatched_clear = register_write & (address[3:0] == 4'h8);
    wire expired_clear   = register_write & (address[3:0] == 4'h9);
    wire underrun_clear  = register_write & (address[3:0] == 4'hA);

    event_counter u_unmatched_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (unmatched),
        .clear       (unmatched_clear),
        .count       (unmatched_count)
    );

    event_counter u_expired_h_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (expired_h),
        .clear       (expired_clear),
        .count       (expired_h_count)
    );

    event_counter u_expired_v_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (expired_v),
        .clear       (expired_clear),
        .count       (expired_v_count)
    );

    event_counter u_underrun_h_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (underrun_h),
        .clear       (underrun_clear),
        .count       (underrun_h_count)
    );

    event_counter u_underrun_v_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (underrun_v),
        .clear       (underrun_clear),
        .count       (underrun_v_count)
    );

    // ------------------------------------------------------------------------
    // Coefficient staging word
    // ------------------------------------------------------------------------

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : staging
            wire       stage_clk;
            reg [31:0] stage_word;

            clock_gate u_stage_gate (
                .clk       (clk),
                .enable    ((stage_write & (word == index)) | rst),
                .scan_en   (scan_en),
                .gated_clk (stage_clk)
            );

            always @(posedge stage_clk) begin
                if (rst)
                    stage_word <= 32'd0;
                else
                    stage_word <= request_wdata;
            end

            assign coef_ring_wdata[32*index+31:32*index] = stage_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data and answer
    // ------------------------------------------------------------------------

    reg [31:0] register_value;

    always @(*) begin
        case (address[3:0])
            4'h0:    register_value = {16'h4752, 8'd2, TAPS_FIELD};
            4'h1:    register_value = {31'd0, plan_ready_bit};
            4'h2:    register_value = {27'd0, sweep_busy, init_busy, coef_bank, plan_bank, running};
            4'h3:    register_value = {24'd0, adapt_field};
            4'h4:    register_value = {24'd0, gain_field};
            4'h6:    register_value = {19'd0, v_delay};
            4'h8:    register_value = {16'd0, unmatched_count};
            4'h9:    register_value = {expired_v_count, expired_h_count};
            4'hA:    register_value = {underrun_v_count, underrun_h_count};
            4'hC:    register_value = {8'd0, sfn};
            default: register_value = 32'd0;
        endcase
    end

    // The pilot log entry sits in word 0 of the adaptation read data.
    wire [2:0]  adapt_word  = log_window ? 3'd0 : word;
    wire [31:0] coef_value  = coef_ring_rdata[{word, 5'd0} +: 32];
    wire [31:0] adapt_value = adapt_ring_rdata[{adapt_word, 5'd0} +: 32];

    reg [31:0] read_value;

    always @(*) begin
        if (in_registers)
            read_value = register_value;
        else if (plan_window)
            read_value = plan_ring_rdata;
        else if (coef_window)
            read_value = coef_value;
        else
            read_value = adapt_value;
    end

    wire        answer_clk;
    reg         answer_toggle;
    reg  [1:0]  answer_status;
    reg  [31:0] answer_data;

    clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (done | crossing_reset),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (crossing_reset) begin
            answer_toggle <= 1'b0;
            answer_status <= STATUS_RESET;
        end else begin
            answer_toggle <= request_seen;
            answer_status <= mapped ? STATUS_DONE : STATUS_NONE;
        end
    end

    // The ring node reads the data only with status 0, so it needs no reset.
    always @(posedge answer_clk) begin
        answer_data <= read_value;
    end

    assign ack_toggle = answer_toggle;
    assign ack_status = answer_status;
    assign ack_rdata  = answer_data;

endmodule
