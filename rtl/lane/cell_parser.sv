module cell_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        buffer_live,
    input  logic        correct_enable,

    input  logic        word_valid,
    input  logic [15:0] word,
    output logic        word_ready,

    output logic [4:0]  lookup_pair,
    input  logic        lookup_enable,
    input  logic [3:0]  lookup_group,
    input  logic        lookup_detect,

    output logic        page_take,
    input  logic        page_ready,
    input  logic [7:0]  ready_page,
    input  logic        pages_exhausted,
    input  logic [1:0]  at_limit,

    output logic        store_valid,
    output logic [63:0] store_data,
    output logic [2:0]  store_index,
    output logic [7:0]  store_page,
    input  logic        store_taken,

    output logic        cell_valid,
    output logic [7:0]  cell_page,
    output logic [11:0] cell_sid,
    output logic [3:0]  cell_group,
    output logic [4:0]  cell_pair,
    output logic        cell_eof,
    output logic        cell_clp,
    output logic        cell_oam,
    input  logic        cell_stored,

    output logic        count_stored,
    output logic        count_idle,
    output logic        count_hec_dropped,
    output logic        count_hec_corrected,
    output logic        count_parity,
    output logic        count_framing,
    output logic        count_unknown,
    output logic        count_no_page,
    output logic        hec_update,
    output logic        hec_detect,
    output logic        count_pair_hec_error
);

    localparam int HEADER_BYTES = 5;
    localparam int CELL_BYTES   = 53;

    typedef enum logic [2:0] {
        KEEP,
        IDLE,
        UNKNOWN,
        HEC_ERROR,
        NO_PAGE
    } verdict_t;

    // buffer flush, while the buffer's read side is held in reset
    logic flush;

    assign flush = ~buffer_live;

    // word fields
    logic [7:0] data;
    logic       start;
    logic       parity_error;
    logic [4:0] pair;
    logic       framing;

    assign data         = word[7:0];
    assign start        = word[8];
    assign parity_error = word[9];
    assign pair         = word[14:10];
    assign framing      = word[15];

    // cell state
    logic       in_cell;
    logic [5:0] count;
    logic       parity_seen;
    logic       decide_pending;
    logic       header_done;
    verdict_t   verdict;
    logic       commit_busy;
    logic       page_valid;
    logic [7:0] page;

    logic       header_byte;
    logic       payload_byte;
    logic       storing;
    logic       assembly_full;
    logic       held_valid;
    logic       move;
    logic       accept;
    logic       last_byte;
    logic [5:0] payload_count;

    assign header_byte   = in_cell && count < 6'(HEADER_BYTES);
    assign payload_byte  = in_cell && count >= 6'(HEADER_BYTES);
    assign storing       = header_done && verdict == KEEP;
    assign move          = assembly_full && (!held_valid || store_taken);
    assign last_byte     = count == 6'(CELL_BYTES - 1);
    assign payload_count = count - 6'(HEADER_BYTES);

    always_comb begin
        word_ready = 1'b0;
        if (!flush) begin
            if (start) begin
                word_ready = !commit_busy;
            end else if (framing || !in_cell || header_byte) begin
                word_ready = 1'b1;
            end else begin
                word_ready = header_done && (!storing || !assembly_full || move);
            end
        end
    end

    assign accept = word_valid && word_ready;

    // header shift register
    logic [39:0] header;
    logic        header_clk;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (accept && (start || header_byte)),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        header <= {header[31:0], data};
    end

    // header decision
    logic        hec_error;
    logic        hec_single;
    logic [11:0] corrected_sid;
    logic        corrected_eof;
    logic        corrected_clp;
    logic        corrected_oam;
    logic        corrected_idle;
    logic        received_idle;
    logic        idle;
    logic        hec_pass;
    logic        engine;
    logic        page_available;
    logic        wants_page;
    logic        page_wait;
    logic        decide;
    verdict_t    verdict_next;

    hec_check u_hec (
        .header    (header),
        .error     (hec_error),
        .single    (hec_single),
        .sid       (corrected_sid),
        .eof       (corrected_eof),
        .clp       (corrected_clp),
        .oam       (corrected_oam),
        .idle      (corrected_idle)
    );

    // a header idle as received is dropped ahead of the HEC check, one that the
    // HEC corrects to the idle pattern after it
    assign received_idle  = header[39:9] == '0;
    assign hec_pass       = !hec_error || (correct_enable && !lookup_detect && hec_single);
    assign idle           = received_idle || (lookup_enable && hec_pass && corrected_idle);
    assign engine         = lookup_group[0];
    assign page_available = page_valid || page_ready;
    assign wants_page     = !idle && lookup_enable && hec_pass && !at_limit[engine];

    // wait for a page that is being freed or refilled, and refuse at once when the store is full
    assign page_wait = wants_page && !page_available && !pages_exhausted;
    assign decide    = decide_pending && in_cell && !page_wait;

    always_comb begin
        if (idle) begin
            verdict_next = IDLE;
        end else if (!lookup_enable) begin
            verdict_next = UNKNOWN;
        end else if (!hec_pass) begin
            verdict_next = HEC_ERROR;
        end else if (!wants_page || !page_available) begin
            verdict_next = NO_PAGE;
        end else begin
            verdict_next = KEEP;
        end
    end

    assign page_take = decide && verdict_next == KEEP && !page_valid;

    // decision registers
    logic header_error;
    logic header_corrected;
    logic header_idle;
    logic decision_clk;

    clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (decide),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
        verdict          <= verdict_next;
        header_error     <= hec_error;
        header_corrected <= hec_error && hec_pass;
        header_idle      <= received_idle;
        cell_sid         <= corrected_sid;
        cell_group       <= lookup_group;
        cell_eof         <= corrected_eof;
        cell_clp         <= corrected_clp;
        cell_oam         <= corrected_oam;
    end

    // cell framing
    logic cell_end;
    logic abandon;

    // a start-of-cell or framing word ends the cell it cuts, and is never its byte
    assign cell_end = accept && payload_byte && last_byte && !start && !framing;
    assign abandon  = flush && in_cell;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_cell        <= 1'b0;
            count          <= '0;
            parity_seen    <= 1'b0;
            decide_pending <= 1'b0;
            header_done    <= 1'b0;
            cell_pair      <= '0;
        end else if (abandon) begin
            in_cell        <= 1'b0;
            decide_pending <= 1'b0;
            header_done    <= 1'b0;
        end else if (accept) begin
            if (start) begin
                in_cell        <= 1'b1;
                count          <= 6'd1;
                parity_seen    <= parity_error;
                decide_pending <= 1'b0;
                header_done    <= 1'b0;
                cell_pair      <= pair;
            end else if (framing) begin
                in_cell        <= 1'b0;
                decide_pending <= 1'b0;
                header_done    <= 1'b0;
            end else if (in_cell) begin
                count       <= count + 6'd1;
                parity_seen <= parity_seen | parity_error;
                if (count == 6'(HEADER_BYTES - 1)) begin
                    decide_pending <= 1'b1;
                end
                if (last_byte) begin
                    in_cell     <= 1'b0;
                    header_done <= 1'b0;
                end
            end
        end else if (decide) begin
            decide_pending <= 1'b0;
            header_done    <= 1'b1;
        end
    end

    assign lookup_pair = cell_pair;

    // page in use, kept across dropped cells
    logic page_clk;

    clock_gate u_page_gate (
        .clk         (clk),
        .enable      (page_take),
        .test_enable (scan_en),
        .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
        page <= ready_page;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_valid  <= 1'b0;
            commit_busy <= 1'b0;
        end else begin
            if (page_take) begin
                page_valid <= 1'b1;
            end else if (cell_stored) begin
                page_valid <= 1'b0;
            end
            if (cell_end && storing && !(parity_seen || parity_error)) begin
                commit_busy <= 1'b1;
            end else if (cell_stored) begin
                commit_busy <= 1'b0;
            end
        end
    end

    // payload packing, first byte in bits 7:0
    logic [63:0] assembly;
    logic [2:0]  assembly_index;
    logic        pack;
    logic        word_done;
    logic        assembly_clk;

    assign pack      = accept && payload_byte && storing && !start && !framing;
    assign word_done = pack && payload_count[2:0] == 3'd7;

    clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (pack),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
        assembly       <= {data, assembly[63:8]};
        assembly_index <= payload_count[5:3];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_full <= 1'b0;
            held_valid    <= 1'b0;
        end else begin
            if (word_done) begin
                assembly_full <= 1'b1;
            end else if (move) begin
                assembly_full <= 1'b0;
            end
            if (move) begin
                held_valid <= 1'b1;
            end else if (store_taken) begin
                held_valid <= 1'b0;
            end
        end
    end

    // finished word waiting for a free bank cycle
    logic held_clk;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        store_data  <= assembly;
        store_index <= assembly_index;
        store_page  <= page;
    end

    // the descriptor goes to its own RAM in the cycle that the last word is written
    assign store_valid = held_valid;
    assign cell_valid  = commit_busy && !assembly_full && (!held_valid || store_taken);
    assign cell_page   = page;

    // events
    logic parity_drop;
    logic hec_stage;

    assign parity_drop = parity_seen || parity_error;
    assign hec_stage   = cell_end && !parity_drop && !header_idle && verdict != UNKNOWN;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_stored         <= 1'b0;
            count_idle           <= 1'b0;
            count_hec_dropped    <= 1'b0;
            count_hec_corrected  <= 1'b0;
            count_parity         <= 1'b0;
            count_framing        <= 1'b0;
            count_unknown        <= 1'b0;
            count_no_page        <= 1'b0;
            hec_update           <= 1'b0;
            hec_detect           <= 1'b0;
            count_pair_hec_error <= 1'b0;
        end else begin
            count_stored         <= cell_stored;
            count_idle           <= cell_end && !parity_drop && verdict == IDLE;
            count_hec_dropped    <= hec_stage && verdict == HEC_ERROR;
            count_hec_corrected  <= hec_stage && header_corrected;
            count_parity         <= cell_end && parity_drop;
            count_framing        <= abandon || (accept && framing);
            count_unknown        <= cell_end && !parity_drop && verdict == UNKNOWN;
            count_no_page        <= hec_stage && verdict == NO_PAGE;
            hec_update           <= hec_stage;
            hec_detect           <= header_error;
            count_pair_hec_error <= hec_stage && header_error;
        end
    end

endmodule
