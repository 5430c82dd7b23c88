// ============================================================================
// ring_slave.v   Register ring node, ring side of the crossing
// ============================================================================

module ring_slave (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_sym_in_ring,
    input  wire        scan_en,

    input  wire [31:0] ring_in_data,
    input  wire        ring_in_sop,
    input  wire        ring_in_valid,
    output wire        ring_in_ready,
    output wire [31:0] ring_out_data,
    output wire        ring_out_sop,
    output wire        ring_out_valid,
    input  wire        ring_out_ready,

    output wire        req_toggle,
    output wire        req_we,
    output wire [31:0] req_addr,
    output wire [31:0] req_wdata,
    input  wire        ack_toggle,
    input  wire [1:0]  ack_status,
    input  wire [31:0] ack_rdata
);

    localparam [3:0] CMD_READ       = 4'd1;
    localparam [3:0] CMD_WRITE      = 4'd2;
    localparam [3:0] STATUS_REFUSED = 4'd1;

    // ------------------------------------------------------------------------
    // Node state
    // ------------------------------------------------------------------------

    // One-hot phases. All four are 0 in reset and for one cycle after it.
    reg        collect;
    reg        decide;
    reg        waiting;
    reg        send;
    reg [1:0]  count;
    reg        out_sop;
    reg        request_toggle;

    // packet words, word0 doubles as the output register while sending
    reg [31:0] word0;
    reg [31:0] word1;
    reg [31:0] word2;

    wire [3:0] command = word0[31:28];
    wire [7:0] hops    = word0[23:16];
    wire [15:0] tag    = word0[15:0];

    // ------------------------------------------------------------------------
    // Crossing, ring side
    // ------------------------------------------------------------------------

    wire ack_sync;

    synchronizer #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (clk),
        .d   (ack_toggle),
        .q   (ack_sync)
    );

    assign req_toggle = request_toggle;
    // The command is 1 or 2 while a request is out, so its bit 1 marks a write.
    assign req_we     = word0[29];
    assign req_addr   = word1;
    assign req_wdata  = word2;

    // ------------------------------------------------------------------------
    // Packet handling
    // ------------------------------------------------------------------------

    wire accept    = ring_in_ready & ring_in_valid;
    wire last_in   = accept & ~ring_in_sop & (count == 2'd2);
    wire take      = send & ring_out_ready;
    wire last_out  = take & (count == 2'd2);

    wire is_request = (command == CMD_READ) | (command == CMD_WRITE);
    wire for_node   = is_request & (hops == 8'd0);
    wire hop_on     = decide & is_request & (hops != 8'd0);
    wire issue      = decide & for_node & ~rst_sym_in_ring;
    wire answered   = waiting & (ack_sync == request_toggle);
    wire refuse     = rst_sym_in_ring & ((decide & for_node) | (waiting & ~answered));
    wire respond    = answered | refuse;

    // response words
    wire [3:0]  response_status = answered ? {2'b00, ack_status} : STATUS_REFUSED;
    wire [31:0] response_header = {command | 4'b1000, response_status, 8'd0, tag};
    wire        read_done       = answered & (ack_status == 2'd0);
    wire [31:0] response_data   = (command == CMD_WRITE) ? word2 : (read_done ? ack_rdata : 32'd0);

    always @(posedge clk) begin
        if (rst) begin
            collect <= 1'b0;
            decide  <= 1'b0;
            waiting <= 1'b0;
            send    <= 1'b0;
            count   <= 2'd0;
            out_sop <= 1'b0;
        end else begin
            if (~(collect | decide | waiting | send))
                collect <= 1'b1;

            if (accept) begin
                if (ring_in_sop)
                    count <= 2'd1;
                else if (count == 2'd1)
                    count <= 2'd2;
                else if (count == 2'd2)
                    count <= 2'd0;
            end

            if (last_in) begin
                collect <= 1'b0;
                decide  <= 1'b1;
            end

            if (decide) begin
                decide  <= 1'b0;
                waiting <= issue;
                send    <= ~issue;
                out_sop <= ~issue;
            end

            if (respond & waiting) begin
                waiting <= 1'b0;
                send    <= 1'b1;
                out_sop <= 1'b1;
            end

            if (take) begin
                out_sop <= 1'b0;
                count   <= count + 2'd1;
            end

            if (last_out) begin
                send    <= 1'b0;
                collect <= 1'b1;
                count   <= 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst | rst_sym_in_ring)
            request_toggle <= 1'b0;
        else if (issue)
            request_toggle <= ~request_toggle;
    end

    // The reset closes the port in the cycle before collect clears.
    assign ring_in_ready  = collect & ~rst;
    assign ring_out_data  = word0;
    assign ring_out_sop   = out_sop;
    assign ring_out_valid = send;

    // ------------------------------------------------------------------------
    // Packet words
    // ------------------------------------------------------------------------

    wire word0_load = (accept & ring_in_sop) | hop_on | respond | take;
    wire word1_load = (accept & ~ring_in_sop & (count == 2'd1)) | take;
    wire word2_load = last_in | respond;
    wire word0_clk;
    wire word1_clk;
    wire word2_clk;

    clock_gate u_word0_gate (
        .clk       (clk),
        .enable    (word0_load),
        .scan_en   (scan_en),
        .gated_clk (word0_clk)
    );

    clock_gate u_word1_gate (
        .clk       (clk),
        .enable    (word1_load),
        .scan_en   (scan_en),
        .gated_clk (word1_clk)
    );

    clock_gate u_word2_gate (
        .clk       (clk),
        .enable    (word2_load),
        .scan_en   (scan_en),
        .gated_clk (word2_clk)
    );

    always @(posedge word0_clk) begin
        if (collect)
            word0 <= ring_in_data;
        else if (send)
            word0 <= word1;
        else if (respond)
            word0 <= response_header;
        else
            word0 <= {word0[31:24], hops - 8'd1, tag};
    end

    always @(posedge word1_clk) begin
        if (collect)
            word1 <= ring_in_data;
        else
            word1 <= word2;
    end

    always @(posedge word2_clk) begin
        if (collect)
            word2 <= ring_in_data;
        else
            word2 <= response_data;
    end

endmodule
