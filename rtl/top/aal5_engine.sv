module aal5_engine #(
    parameter logic ENGINE       = 1'b0,
    parameter int   ENGINE_WORDS = 19
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [15:0] time_us,

    input  logic        eng_valid,
    input  logic [1:0]  eng_kind,
    input  logic [2:0]  eng_group,
    input  logic        eng_first,
    input  logic [63:0] eng_data,
    input  logic        eng_eof,
    input  logic        eng_oam,
    input  logic [15:0] eng_time,
    output logic        eng_credit,

    output logic [63:0] frame_tdata,
    output logic [7:0]  frame_tkeep,
    output logic        frame_tlast,
    output logic        frame_tvalid,
    input  logic        frame_tready,
    output logic [3:0]  frame_tid,
    output logic [2:0]  frame_tuser,

    output logic        ev_frame,
    output logic        ev_crc_error,
    output logic        ev_length_error,
    output logic        ev_oam,
    output logic        delay_valid,
    output logic [15:0] delay_us
);

    localparam int BUFFER_BITS      = $clog2(ENGINE_WORDS + 1);
    localparam int CELL_WORDS       = 6;
    localparam int RESOLUTION_DEPTH = ENGINE_WORDS / CELL_WORDS;
    localparam int RESOLUTION_BITS  = $clog2(RESOLUTION_DEPTH + 1);

    localparam logic [1:0] KIND_CELL  = 2'd0;
    localparam logic [1:0] KIND_LOST  = 2'd1;
    localparam logic [1:0] KIND_CLOSE = 2'd2;

    localparam logic [1:0] ENTRY_FULL    = 2'd0;
    localparam logic [1:0] ENTRY_PENDING = 2'd1;
    localparam logic [1:0] ENTRY_CLOSE   = 2'd2;
    localparam logic [1:0] ENTRY_SKIP    = 2'd3;

    // register value after a whole AAL5 PDU with a correct CRC field
    localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

    typedef struct packed {
        logic [1:0]  kind;
        logic [2:0]  group;
        logic [63:0] data;
    } entry_t;

    typedef struct packed {
        logic       held;
        logic       crc_error;
        logic       lost;
        logic       length_error;
        logic [2:0] last_index;
        logic [2:0] last_bytes;
    } resolution_t;

    // port decode
    logic [2:0] group;
    logic [2:0] word_index;
    logic [2:0] word_previous;
    logic       cell_take;
    logic       frame_take;
    logic       cell_start;
    logic       frame_end;
    logic       hold_take;
    logic       close_take;
    logic       lost_take;
    logic       context_clear;

    assign group         = eng_group;
    assign word_index    = eng_first ? 3'd0 : word_previous + 3'd1;
    assign cell_take     = eng_valid & (eng_kind == KIND_CELL);
    assign frame_take    = cell_take & ~eng_oam;
    assign cell_start    = frame_take & (word_index == 3'd0);
    assign frame_end     = frame_take & eng_eof & (word_index == 3'd5);
    assign hold_take     = frame_take & ~eng_eof & (word_index == 3'd5);
    assign close_take    = eng_valid & (eng_kind == KIND_CLOSE);
    assign lost_take     = eng_valid & (eng_kind == KIND_LOST);
    assign context_clear = frame_end | close_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_previous <= '0;
        end else if (cell_take) begin
            word_previous <= word_index;
        end
    end

    // group contexts

    // Clock gates of registers with a reset value stay open during reset,
    // so that the reset also acts in a simulation that starts in reset.

    logic [7:0][31:0] context_crc;
    logic [7:0][10:0] context_cells;
    logic [7:0]       context_lost;
    logic [7:0][63:0] held_word;
    logic [7:0]       held_valid;

    logic [31:0] crc_next;
    logic [10:0] cells_current;
    logic [10:0] cells_step;

    crc32_step u_crc_step (
        .crc  (context_crc[group]),
        .data (eng_data),
        .next (crc_next)
    );

    // The cell count saturates at 2047, far beyond the 1366 cells of the
    // longest frame, so an endless frame still ends with a length error.
    assign cells_current = context_cells[group];
    assign cells_step    = (&cells_current) ? cells_current : cells_current + 11'd1;

    for (genvar g = 0; g < 8; g++) begin : group_context
        logic        crc_clk;
        logic        cells_clk;
        logic        held_clk;
        logic        selected;
        logic [31:0] crc;
        logic [10:0] cells;
        logic [63:0] word;

        assign selected = (group == 3'(g));

        clock_gate u_crc_gate (
            .clk         (clk),
            .enable      ((selected & (frame_take | close_take)) | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (crc_clk)
        );

        clock_gate u_cells_gate (
            .clk         (clk),
            .enable      ((selected & (cell_start | context_clear)) | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (cells_clk)
        );

        clock_gate u_held_gate (
            .clk         (clk),
            .enable      (selected & hold_take),
            .test_enable (scan_en),
            .gated_clk   (held_clk)
        );

        always_ff @(posedge crc_clk or negedge rst_n) begin
            if (!rst_n) begin
                crc <= '1;
            end else begin
                crc <= context_clear ? '1 : crc_next;
            end
        end

        always_ff @(posedge cells_clk or negedge rst_n) begin
            if (!rst_n) begin
                cells <= '0;
            end else begin
                cells <= context_clear ? '0 : cells_step;
            end
        end

        always_ff @(posedge held_clk) begin
            word <= eng_data;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                context_lost[g] <= 1'b0;
                held_valid[g]   <= 1'b0;
            end else if (selected) begin
                if (context_clear) begin
                    context_lost[g] <= 1'b0;
                    held_valid[g]   <= 1'b0;
                end else begin
                    if (lost_take) begin
                        context_lost[g] <= 1'b1;
                    end
                    if (hold_take) begin
                        held_valid[g] <= 1'b1;
                    end
                end
            end
        end

        assign context_crc[g]   = crc;
        assign context_cells[g] = cells;
        assign held_word[g]     = word;
    end

    // previous word of the cell, and the frame's bytes less the trailer
    logic        previous_clk;
    logic        limit_clk;
    logic [63:0] previous_word;
    logic [16:0] frame_limit;

    clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (frame_take),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (cell_start),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
    );

    always_ff @(posedge previous_clk) begin
        previous_word <= eng_data;
    end

    // 48 x cells + 40 always ends in 4'b1000, and only the upper bits are registered
    logic [12:0] limit_upper;

    always_ff @(posedge limit_clk) begin
        limit_upper <= {1'b0, cells_current, 1'b0} + {2'b0, cells_current} + 13'd2;
    end

    assign frame_limit = {limit_upper, 4'b1000};

    // trailer check
    logic [15:0] trailer_length;
    logic [17:0] pad_bytes;
    logic        length_error;
    logic [5:0]  end_byte;
    resolution_t resolution_new;

    assign trailer_length = {eng_data[23:16], eng_data[31:24]};
    assign pad_bytes      = {1'b0, frame_limit} - {2'b0, trailer_length};
    assign length_error   = (trailer_length == 16'd0) | pad_bytes[17] | (pad_bytes[16:0] > 17'd47);
    assign end_byte       = 6'd47 - pad_bytes[5:0];

    assign resolution_new.held         = held_valid[group];
    assign resolution_new.crc_error    = (crc_next != CRC_RESIDUE);
    assign resolution_new.lost         = context_lost[group];
    assign resolution_new.length_error = length_error;
    assign resolution_new.last_index   = length_error ? 3'd5 : end_byte[5:3];
    assign resolution_new.last_bytes   = length_error ? 3'd7 : end_byte[2:0];

    // word buffer

    // Every item takes one entry, written in the cycle it arrives, so each
    // credit returns when its entry is read. Entry 0 of a cell holds the
    // group's held word and entries 1 to 5 the cell's words 0 to 4, one
    // cycle late; word 5 becomes the new held word or is the trailer. The
    // entries of an end-of-frame cell stay until its trailer is checked.
    logic [1:0]                entry_kind;
    entry_t                    entry_new;
    entry_t [ENGINE_WORDS-1:0] buffer_word;
    entry_t                    head;
    logic [BUFFER_BITS-1:0]    buffer_count;
    logic [BUFFER_BITS-1:0]    buffer_read;
    logic [BUFFER_BITS-1:0]    buffer_write;
    logic                      buffer_pop;

    always_comb begin
        entry_kind = ENTRY_SKIP;
        if (frame_take) begin
            if (eng_eof) begin
                entry_kind = ENTRY_PENDING;
            end else if (word_index != 3'd0 || held_valid[group]) begin
                entry_kind = ENTRY_FULL;
            end
        end else if (close_take && held_valid[group]) begin
            entry_kind = ENTRY_CLOSE;
        end
    end

    assign entry_new.kind  = entry_kind;
    assign entry_new.group = group;
    assign entry_new.data  = (close_take | word_index == 3'd0) ? held_word[group] : previous_word;

    for (genvar i = 0; i < ENGINE_WORDS; i++) begin : buffer_entry
        logic   entry_clk;
        entry_t entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (eng_valid && buffer_write == BUFFER_BITS'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= entry_new;
        end

        assign buffer_word[i] = entry;
    end

    assign head = buffer_word[buffer_read];

    // At most one checked trailer per six entries can wait for its words
    // to leave.
    resolution_t [RESOLUTION_DEPTH-1:0] resolution_word;
    resolution_t                        resolution_head;
    logic [RESOLUTION_BITS-1:0]         resolution_count;
    logic [RESOLUTION_BITS-1:0]         resolution_read;
    logic [RESOLUTION_BITS-1:0]         resolution_write;
    logic                               resolution_pop;

    for (genvar i = 0; i < RESOLUTION_DEPTH; i++) begin : resolution_entry
        logic        entry_clk;
        resolution_t entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (frame_end && resolution_write == RESOLUTION_BITS'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= resolution_new;
        end

        assign resolution_word[i] = entry;
    end

    assign resolution_head = resolution_word[resolution_read];

    // buffer head to the stream
    logic       head_pending;
    logic       head_ready;
    logic       head_emit;
    logic       head_last;
    logic       head_close;
    logic [2:0] pending_index;
    logic       trailer_word;
    logic [2:0] trailer_user;
    logic       output_free;
    logic       output_load;
    logic [7:0] last_keep;
    logic [7:0] next_keep;
    logic       next_last;
    logic [2:0] next_user;

    assign head_pending = (head.kind == ENTRY_PENDING);
    assign head_close   = (head.kind == ENTRY_CLOSE);
    assign head_ready   = (buffer_count != '0) & (~head_pending | resolution_count != '0);
    assign head_last    = (pending_index == resolution_head.last_index);

    always_comb begin
        case (head.kind)
            ENTRY_FULL:    head_emit = 1'b1;
            ENTRY_CLOSE:   head_emit = 1'b1;
            ENTRY_PENDING: head_emit = (pending_index <= resolution_head.last_index)
                                     & (pending_index != 3'd0 | resolution_head.held);
            default:       head_emit = 1'b0;
        endcase
    end

    assign output_free    = ~frame_tvalid | frame_tready;
    assign output_load    = head_ready & head_emit & output_free;
    assign buffer_pop     = head_ready & (~head_emit | output_free);
    assign resolution_pop = buffer_pop & head_pending & (pending_index == 3'd5);

    assign last_keep    = 8'hFF >> (3'd7 - resolution_head.last_bytes);
    assign trailer_word = head_pending & head_last;
    assign trailer_user = {resolution_head.lost, resolution_head.length_error, resolution_head.crc_error};

    assign next_keep = trailer_word ? last_keep : 8'hFF;
    assign next_last = head_close | trailer_word;
    assign next_user = head_close ? 3'b100 : (trailer_word ? trailer_user : 3'b000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count     <= '0;
            buffer_read      <= '0;
            buffer_write     <= '0;
            pending_index    <= '0;
            resolution_count <= '0;
            resolution_read  <= '0;
            resolution_write <= '0;
            eng_credit       <= 1'b0;
        end else begin
            if (eng_valid && !buffer_pop) begin
                buffer_count <= buffer_count + 1'b1;
            end else if (buffer_pop && !eng_valid) begin
                buffer_count <= buffer_count - 1'b1;
            end
            if (eng_valid) begin
                buffer_write <= (buffer_write == BUFFER_BITS'(ENGINE_WORDS - 1)) ? '0 : buffer_write + 1'b1;
            end
            if (buffer_pop) begin
                buffer_read <= (buffer_read == BUFFER_BITS'(ENGINE_WORDS - 1)) ? '0 : buffer_read + 1'b1;
            end
            if (buffer_pop && head_pending) begin
                pending_index <= (pending_index == 3'd5) ? 3'd0 : pending_index + 3'd1;
            end

            if (frame_end && !resolution_pop) begin
                resolution_count <= resolution_count + 1'b1;
            end else if (resolution_pop && !frame_end) begin
                resolution_count <= resolution_count - 1'b1;
            end
            if (frame_end) begin
                resolution_write <= (resolution_write == RESOLUTION_BITS'(RESOLUTION_DEPTH - 1)) ? '0 : resolution_write + 1'b1;
            end
            if (resolution_pop) begin
                resolution_read <= (resolution_read == RESOLUTION_BITS'(RESOLUTION_DEPTH - 1)) ? '0 : resolution_read + 1'b1;
            end

            eng_credit <= buffer_pop;
        end
    end

    // stream register
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tdata <= '0;
            frame_tkeep <= '0;
            frame_tlast <= 1'b0;
            frame_tid   <= {3'd0, ENGINE};
            frame_tuser <= '0;
        end else begin
            frame_tdata <= head.data;
            frame_tkeep <= next_keep;
            frame_tlast <= next_last;
            frame_tid   <= {head.group, ENGINE};
            frame_tuser <= next_user;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tvalid <= 1'b0;
        end else if (output_load) begin
            frame_tvalid <= 1'b1;
        end else if (frame_tready) begin
            frame_tvalid <= 1'b0;
        end
    end

    // events and delay report
    logic frame_done;

    assign frame_done = frame_tvalid & frame_tready & frame_tlast;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_frame        <= 1'b0;
            ev_crc_error    <= 1'b0;
            ev_length_error <= 1'b0;
            ev_oam          <= 1'b0;
            delay_valid     <= 1'b0;
        end else begin
            ev_frame        <= frame_done;
            ev_crc_error    <= frame_done & frame_tuser[0];
            ev_length_error <= frame_done & frame_tuser[1];
            ev_oam          <= cell_take & eng_oam & (word_index == 3'd0);
            delay_valid     <= cell_take & eng_first;
        end
    end

    logic delay_clk;

    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (cell_take & eng_first),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay_us <= time_us - eng_time;
    end

endmodule
