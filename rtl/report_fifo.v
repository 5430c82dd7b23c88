// ============================================================================
// report_fifo.v   Report port and 128-entry FIFO, clk_rpt side
// ============================================================================

module report_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        sym_open,
    input  wire [63:0] rpt_data,
    input  wire        rpt_valid,
    output wire        rpt_ready,
    input  wire [3:0]  cross_level,
    output wire        cross_push,
    output wire [60:0] cross_data
);

    localparam [4:0] CROSS_DEPTH = 5'd8;

    reg  [6:0]  write_addr;
    reg  [6:0]  read_addr;
    reg  [7:0]  count;
    reg         read_pending;
    reg         ready;
    wire [63:0] ram_rdata;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    // An accepted report is written in its own cycle. It goes straight to the
    // crossing instead when the macro holds nothing, so that a steady stream
    // is not limited to one report every two cycles by the single port.
    wire accept      = rpt_valid & rpt_ready;
    wire ram_empty   = (count == 8'd0);
    wire cross_full  = cross_level[3];
    wire bypass      = accept & ram_empty & ~read_pending & ~cross_full;
    wire ram_write   = accept & ~bypass;
    wire cross_room  = ({1'b0, cross_level} + {4'd0, read_pending}) < CROSS_DEPTH;
    wire ram_read    = ~accept & ~ram_empty & cross_room & ~rst;

    wire [7:0] count_next = count + {7'd0, ram_write} - {7'd0, ram_read};

    sram_128x64 u_report_fifo_ram (
        .clk   (clk),
        .ce    (ram_write | ram_read),
        .we    (ram_write),
        .addr  (ram_write ? write_addr : read_addr),
        .wdata (rpt_data),
        .rdata (ram_rdata)
    );

    assign cross_push = read_pending | bypass;
    assign cross_data = read_pending ? ram_rdata[60:0] : rpt_data[60:0];

    // ------------------------------------------------------------------------
    // Pointers and ready
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            write_addr   <= 7'd0;
            read_addr    <= 7'd0;
            count        <= 8'd0;
            read_pending <= 1'b0;
            ready        <= 1'b0;
        end else begin
            if (ram_write)
                write_addr <= write_addr + 7'd1;
            if (ram_read)
                read_addr <= read_addr + 7'd1;
            count        <= count_next;
            read_pending <= ram_read;
            ready        <= sym_open & ~count_next[7] & ~(accept & (count_next != 8'd0));
        end
    end

    // The flop clears only at the edge after the reset arrives, so the
    // reset itself closes the port for that cycle.
    assign rpt_ready = ready & ~rst;

endmodule
