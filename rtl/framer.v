// ============================================================================
// framer.v   PL framing, scrambling and pilots for one polarization
// ============================================================================

module framer (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire [19:0] s_axis_tdata,
    input  wire [22:0] s_axis_tuser,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    input  wire [1:0]  tl_kind,
    input  wire [9:0]  tl_index,
    input  wire        tl_sf_start,
    input  wire        tl_dwell_start,
    input  wire [5:0]  tl_beam,
    input  wire [5:0]  tl_next_beam,
    input  wire        tl_next_valid,
    input  wire [26:0] tl_data_left,
    input  wire [17:0] seed,
    input  wire        pilot_v,

    output wire [19:0] symbol,
    output wire [8:0]  marks,
    output wire        valid,
    output wire        expired,
    output wire        underrun
);

    localparam [1:0] KIND_IDLE   = 2'd0;
    localparam [1:0] KIND_HEADER = 2'd1;
    localparam [1:0] KIND_DATA   = 2'd2;
    localparam [1:0] KIND_PILOT  = 2'd3;

    localparam [9:0] LEVEL_A = 10'd362;

    // PH(k) in bits [2k+1:2k]
    localparam [71:0] PILOT_TABLE = 72'h8FEFD02A9DFDDDDD54;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg [19:0] beat_data;
    reg [22:0] beat_user;
    reg        beat_valid;

    always @(posedge clk) begin
        beat_data  <= s_axis_tdata;
        beat_user  <= s_axis_tuser;
        beat_valid <= s_axis_tvalid;
    end

    wire       beat_sof   = beat_user[0];
    wire [6:0] beat_pls   = beat_user[7:1];
    wire [8:0] beat_slots = beat_user[16:8];
    wire [5:0] beat_beam  = beat_user[22:17];

    // ------------------------------------------------------------------------
    // Present position
    // ------------------------------------------------------------------------

    // The bus runs one position ahead of these registers, so tready for the
    // following position is decided from the bus in the same cycle.
    reg [1:0]  position_kind;
    reg [6:0]  position_index;
    reg        position_sf_start;
    reg        position_dwell_start;
    reg [5:0]  position_beam;
    reg [5:0]  position_next_beam;
    reg        position_next_valid;
    reg [19:0] position_slots_left;

    always @(posedge clk) begin
        position_kind        <= tl_kind;
        position_index       <= tl_index[6:0];
        position_sf_start    <= tl_sf_start;
        position_dwell_start <= tl_dwell_start;
        position_beam        <= tl_beam;
        position_next_beam   <= tl_next_beam;
        position_next_valid  <= tl_next_valid;
        position_slots_left  <= tl_data_left[26:7];
    end

    wire position_data = position_kind == KIND_DATA;
    wire position_cut  = (position_kind == KIND_IDLE) | (position_kind == KIND_HEADER);

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    reg        ready;
    reg        ready_last;
    reg        in_frame;
    reg        frame_dummy;
    reg [8:0]  frame_slot;
    reg [6:0]  frame_symbol;
    reg        discarding;
    reg [15:0] owed;
    reg [8:0]  frame_slots;
    reg [6:0]  frame_pls;
    reg [17:0] frame_seed;
    reg        expired_pulse;

    wire frame_header = frame_slot == 9'd0;
    wire symbol_wrap  = frame_symbol == 7'd89;
    wire frame_last   = symbol_wrap & (frame_slot == frame_slots);
    wire frame_step   = position_data & in_frame;

    // beat presented at the previous edge
    wire beat_taken = beat_valid & ready_last;
    wire beat_open  = beat_valid & ~ready_last & ~ready;

    // The encoder sends every frame whole. Beats of a cut or underrun frame
    // are counted here and discarded one per cycle, and leftovers of unknown
    // count are taken one at a time once the pin registers have shown them.
    wire [15:0] owed_less   = (owed == 16'd0) ? 16'd0 : owed - {15'd0, beat_taken};
    wire [15:0] frame_beats = {1'b0, beat_slots, 6'd0}
                            + {3'd0, beat_slots, 4'd0}
                            + {4'd0, beat_slots, 3'd0}
                            + {6'd0, beat_slots, 1'b0};

    // frame start rules
    wire beam_current = beat_beam == position_beam;
    wire beam_next    = position_next_valid & (beat_beam == position_next_beam);
    wire frame_fits   = (|position_slots_left[19:9]) | (beat_slots < position_slots_left[8:0]);
    wire dummy_fits   = position_slots_left >= 20'd37;
    wire frame_ok     = beam_current & frame_fits;

    // While discarding no rule is applied, until a sof beat is presented.
    wire sof_seen      = beat_open & beat_sof;
    wire stray         = discarding & beat_open & ~beat_sof;
    // Beats owed by an underrun or a cut frame are discarded from the
    // boundary on, whether or not the encoder presents one there. A beat
    // taken at the edge before makes the position a fill symbol instead.
    wire boundary      = position_data & ~in_frame & (~discarding | sof_seen);
    wire owing         = owed_less != 16'd0;
    wire sof_open      = boundary & sof_seen & ~owing;
    wire rule_leftover = boundary & ((beat_open & ~beat_sof) | (owing & ~beat_taken));
    wire rule_start    = sof_open & frame_ok;
    wire rule_expire   = sof_open & ~frame_ok & ~beam_next;
    wire no_frame      = ~beat_valid | (sof_seen & ~frame_ok & beam_next);
    wire rule_dummy    = boundary & ~owing & no_frame & dummy_fits;
    wire frame_begin   = rule_start | rule_dummy;

    wire        owed_unknown = (rule_leftover | stray) & (owed_less == 16'd0);

    reg [15:0] owed_next;

    always @(*) begin
        if (rule_start | rule_expire)
            owed_next = frame_beats;
        else if (sof_seen & ~in_frame & ~owing)
            owed_next = 16'd0;
        else if (owed_unknown)
            owed_next = 16'd1;
        else
            owed_next = owed_less;
    end

    wire discard_next = rule_leftover
                      | rule_expire
                      | (discarding & owing);

    // state after this position, for the next tready
    wire in_frame_next = ~position_cut & (frame_step ? ~frame_last : (in_frame | frame_begin));
    wire dummy_next    = frame_begin ? rule_dummy : frame_dummy;
    wire payload_next  = frame_step ? (~frame_header | symbol_wrap) : (~frame_begin & ~frame_header);

    // Count a beat in flight as taken. Otherwise a sof beat could be taken
    // before the pin registers have shown it. The pin's tvalid qualifies it,
    // so a gap on the last owed beat keeps tready high.
    wire owed_spare = rule_expire
                    | owed_unknown
                    | (owed_less > {15'd0, ready & s_axis_tvalid});

    wire take_payload = in_frame_next & ~dummy_next & payload_next & (tl_kind == KIND_DATA);
    wire take_discard = discard_next & ~in_frame_next & (tl_kind != KIND_IDLE) & owed_spare;

    always @(posedge clk) begin
        if (rst) begin
            ready         <= 1'b0;
            ready_last    <= 1'b0;
            in_frame      <= 1'b0;
            frame_dummy   <= 1'b0;
            frame_slot    <= 9'd0;
            frame_symbol  <= 7'd0;
            discarding    <= 1'b0;
            owed          <= 16'd0;
            expired_pulse <= 1'b0;
        end else begin
            ready         <= take_payload | take_discard;
            ready_last    <= ready;
            in_frame      <= in_frame_next;
            frame_dummy   <= dummy_next;
            discarding    <= discard_next;
            owed          <= owed_next;
            expired_pulse <= rule_expire;
            if (frame_step) begin
                frame_symbol <= symbol_wrap ? 7'd0 : frame_symbol + 7'd1;
                frame_slot   <= frame_slot + {8'd0, symbol_wrap};
            end else if (frame_begin) begin
                frame_symbol <= 7'd1;
                frame_slot   <= 9'd0;
            end
        end
    end

    // The reset closes the port in the cycle before ready clears.
    assign s_axis_tready = ready & ~rst;
    assign expired       = expired_pulse;

    // frame parameters
    wire frame_clk;

    clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_begin),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always @(posedge frame_clk) begin
        frame_slots <= rule_dummy ? 9'd36 : beat_slots;
        frame_pls   <= rule_dummy ? 7'd0 : beat_pls;
        frame_seed  <= seed;
    end

    // ------------------------------------------------------------------------
    // Position decode
    // ------------------------------------------------------------------------

    reg       decode_live;
    reg       decode_beat;
    reg       decode_level;
    reg       decode_header;
    reg       decode_pilot;
    reg       decode_scramble;
    reg       decode_sf_header;
    reg       decode_restart;
    reg [6:0] decode_index;
    reg [8:0] decode_marks;

    wire frame_payload = frame_step & ~frame_header;
    wire frame_heading = (frame_step & frame_header) | frame_begin;

    always @(posedge clk) begin
        decode_beat      <= frame_payload & ~frame_dummy;
        decode_level     <= (frame_payload & frame_dummy) | frame_heading
                          | (position_kind == KIND_HEADER) | (position_kind == KIND_PILOT);
        decode_header    <= frame_heading;
        decode_pilot     <= position_kind == KIND_PILOT;
        decode_scramble  <= frame_payload;
        decode_sf_header <= position_kind == KIND_HEADER;
        decode_restart   <= (frame_payload & (frame_slot == 9'd1) & (frame_symbol == 7'd0))
                          | position_sf_start;
        decode_index     <= frame_step ? frame_symbol : (frame_begin ? 7'd0 : position_index);
        decode_marks     <= {position_beam, position_kind == KIND_IDLE, position_dwell_start, position_sf_start};
    end

    always @(posedge clk) begin
        if (rst)
            decode_live <= 1'b0;
        else
            decode_live <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    reg       select_live;
    reg [9:0] select_i;
    reg [9:0] select_q;
    reg [1:0] select_rotation;
    reg       select_scramble;
    reg       select_sf_header;
    reg       select_restart;
    reg       select_parity;
    reg [8:0] select_marks;
    reg       underrun_pulse;

    wire header_bit;

    pls_header_encoder u_header (
        .pls        (frame_pls),
        .index      (decode_index),
        .header_bit (header_bit)
    );

    // -512 is taken as -511
    wire [9:0] beat_i = (beat_data[9:0] == 10'h200) ? 10'h201 : beat_data[9:0];
    wire [9:0] beat_q = (beat_data[19:10] == 10'h200) ? 10'h201 : beat_data[19:10];

    wire       beat_here   = decode_beat & beat_valid;
    wire [1:0] pilot_entry = PILOT_TABLE[{decode_index[5:0], 1'b0} +: 2];
    wire       pilot_flip  = pilot_v & (decode_index[5:0] >= 6'd18);

    always @(posedge clk) begin
        select_i         <= beat_here ? beat_i : (decode_level ? LEVEL_A : 10'd0);
        select_q         <= beat_here ? beat_q : (decode_level ? LEVEL_A : 10'd0);
        select_rotation  <= decode_header ? {header_bit, decode_index[0]}
                            : (decode_pilot ? {pilot_entry[1] ^ pilot_flip, pilot_entry[0]} : 2'd0);
        select_scramble  <= decode_scramble;
        select_sf_header <= decode_sf_header;
        select_restart   <= decode_restart;
        select_parity    <= decode_index[0];
        select_marks     <= decode_marks;
    end

    always @(posedge clk) begin
        if (rst) begin
            select_live    <= 1'b0;
            underrun_pulse <= 1'b0;
        end else begin
            select_live    <= decode_live;
            underrun_pulse <= decode_beat & ~beat_valid;
        end
    end

    assign underrun = underrun_pulse;

    // ------------------------------------------------------------------------
    // Scrambling
    // ------------------------------------------------------------------------

    reg       scramble_live;
    reg [9:0] scramble_i;
    reg [9:0] scramble_q;
    reg [1:0] scramble_rotation;
    reg [8:0] scramble_marks;

    wire [1:0] sequence_rotation;

    // the superframe header uses the z sequence of code 0
    pl_scrambler u_scrambler (
        .clk      (clk),
        .scan_en  (scan_en),
        .restart  (select_restart),
        .seed     (select_sf_header ? 18'd1 : frame_seed),
        .advance  (select_scramble | select_sf_header),
        .rotation (sequence_rotation)
    );

    always @(posedge clk) begin
        scramble_i        <= select_i;
        scramble_q        <= select_q;
        scramble_rotation <= select_scramble ? sequence_rotation
                             : (select_sf_header ? {sequence_rotation[0], select_parity} : select_rotation);
        scramble_marks    <= select_marks;
    end

    always @(posedge clk) begin
        if (rst)
            scramble_live <= 1'b0;
        else
            scramble_live <= select_live;
    end

    // ------------------------------------------------------------------------
    // Rotation and output
    // ------------------------------------------------------------------------

    reg        out_live;
    reg [19:0] out_symbol;
    reg [8:0]  out_marks;

    wire [9:0] negative_i = 10'd0 - scramble_i;
    wire [9:0] negative_q = 10'd0 - scramble_q;

    reg [9:0] rotated_i;
    reg [9:0] rotated_q;

    always @(*) begin
        case (scramble_rotation)
            2'd0: begin
                rotated_i = scramble_i;
                rotated_q = scramble_q;
            end
            2'd1: begin
                rotated_i = negative_q;
                rotated_q = scramble_i;
            end
            2'd2: begin
                rotated_i = negative_i;
                rotated_q = negative_q;
            end
            default: begin
                rotated_i = scramble_q;
                rotated_q = negative_i;
            end
        endcase
    end

    always @(posedge clk) begin
        out_symbol <= {rotated_q, rotated_i};
        out_marks  <= scramble_marks;
    end

    always @(posedge clk) begin
        if (rst)
            out_live <= 1'b0;
        else
            out_live <= scramble_live;
    end

    assign symbol = out_symbol;
    assign marks  = out_marks;
    assign valid  = out_live;

endmodule
