module brx_lane #(
    parameter int N_PAIRS = 14
) (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [7:0]  lane_data,
    input  logic        lane_parity,
    input  logic        lane_soc,
    input  logic        lane_valid,
    input  logic [4:0]  lane_pair,

    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic [15:0] time_us,

    output logic        arr_valid,
    output logic [7:0]  arr_page,
    output logic [11:0] arr_sid,
    output logic [3:0]  arr_group,

    input  logic        cmd_valid,
    input  logic [7:0]  cmd_page,
    input  logic        cmd_discard,

    output logic        rd_valid,
    output logic        rd_first,
    output logic        rd_last,
    output logic [63:0] rd_data,
    output logic        rd_eof,
    output logic        rd_clp,
    output logic        rd_oam,
    output logic [15:0] rd_time,

    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [7:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata
);

    // chains are stitched by the flow
    assign scan_out = '0;

    // resets, with both sides of the buffer following both raw resets
    logic core_rst_sync_n;
    logic buffer_rst_raw_n;
    logic buffer_lane_rst_n;
    logic lane_rst_core_n;
    logic buffer_core_rst_n;

    assign buffer_rst_raw_n = lane_rst_n & core_rst_n;

    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_sync_n)
    );

    reset_sync u_lane_reset (
        .clk        (lane_clk),
        .rst_n      (buffer_rst_raw_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (buffer_lane_rst_n)
    );

    // the lane reset reaches the read side through core_clk flops on both edges, so that the
    // parser sees the read side change only at its own edges, and it is held low for at least
    // 60 ns, so that the write side is still in reset when the read side enters it
    synchronizer #(
        .WIDTH (1)
    ) u_buffer_core_reset (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (lane_rst_n),
        .q     (lane_rst_core_n)
    );

    assign buffer_core_rst_n = scan_mode ? buffer_rst_raw_n : lane_rst_core_n;

    // lane side
    logic        write_valid;
    logic [15:0] write_word;
    logic        buffer_full;

    lane_rx u_rx (
        .clk         (lane_clk),
        .rst_n       (buffer_lane_rst_n),
        .scan_en     (scan_en),
        .lane_data   (lane_data),
        .lane_parity (lane_parity),
        .lane_soc    (lane_soc),
        .lane_valid  (lane_valid),
        .lane_pair   (lane_pair),
        .buffer_full (buffer_full),
        .write_valid (write_valid),
        .write_word  (write_word)
    );

    logic        word_valid;
    logic [15:0] word;
    logic        word_ready;
    logic        buffer_live;

    elastic_buffer u_eb (
        .scan_en     (scan_en),
        .write_clk   (lane_clk),
        .write_rst_n (buffer_lane_rst_n),
        .write_valid (write_valid),
        .write_word  (write_word),
        .buffer_full (buffer_full),
        .read_clk    (core_clk),
        .read_rst_n  (buffer_core_rst_n),
        .word_valid  (word_valid),
        .word        (word),
        .word_ready  (word_ready),
        .read_live   (buffer_live)
    );

    // parser and pair contexts
    logic        correct_enable;
    logic [4:0]  lookup_pair;
    logic        lookup_enable;
    logic [3:0]  lookup_group;
    logic        lookup_detect;
    logic        page_take;
    logic        page_ready;
    logic [7:0]  ready_page;
    logic        pages_exhausted;
    logic [1:0]  at_limit;
    logic        store_valid;
    logic [63:0] store_data;
    logic [2:0]  store_index;
    logic [7:0]  store_page;
    logic        store_taken;
    logic        cell_valid;
    logic [7:0]  cell_page;
    logic [11:0] cell_sid;
    logic [3:0]  cell_group;
    logic [4:0]  cell_pair;
    logic        cell_eof;
    logic        cell_clp;
    logic        cell_oam;
    logic        cell_stored;
    logic        count_stored;
    logic        count_idle;
    logic        count_hec_dropped;
    logic        count_hec_corrected;
    logic        count_parity;
    logic        count_framing;
    logic        count_unknown;
    logic        count_no_page;
    logic        hec_update;
    logic        hec_detect;
    logic        count_pair_hec_error;

    cell_parser u_parser (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .scan_en              (scan_en),
        .buffer_live          (buffer_live),
        .correct_enable       (correct_enable),
        .word_valid           (word_valid),
        .word                 (word),
        .word_ready           (word_ready),
        .lookup_pair          (lookup_pair),
        .lookup_enable        (lookup_enable),
        .lookup_group         (lookup_group),
        .lookup_detect        (lookup_detect),
        .page_take            (page_take),
        .page_ready           (page_ready),
        .ready_page           (ready_page),
        .pages_exhausted      (pages_exhausted),
        .at_limit             (at_limit),
        .store_valid          (store_valid),
        .store_data           (store_data),
        .store_index          (store_index),
        .store_page           (store_page),
        .store_taken          (store_taken),
        .cell_valid           (cell_valid),
        .cell_page            (cell_page),
        .cell_sid             (cell_sid),
        .cell_group           (cell_group),
        .cell_pair            (cell_pair),
        .cell_eof             (cell_eof),
        .cell_clp             (cell_clp),
        .cell_oam             (cell_oam),
        .cell_stored          (cell_stored),
        .count_stored         (count_stored),
        .count_idle           (count_idle),
        .count_hec_dropped    (count_hec_dropped),
        .count_hec_corrected  (count_hec_corrected),
        .count_parity         (count_parity),
        .count_framing        (count_framing),
        .count_unknown        (count_unknown),
        .count_no_page        (count_no_page),
        .hec_update           (hec_update),
        .hec_detect           (hec_detect),
        .count_pair_hec_error (count_pair_hec_error)
    );

    logic        pair_write;
    logic [4:0]  pair_index;
    logic [1:0]  pair_word;
    logic        pair_enable;
    logic [3:0]  pair_group;
    logic [31:0] pair_rdata;

    pair_table #(
        .N_PAIRS (N_PAIRS)
    ) u_pairs (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .lookup_pair     (lookup_pair),
        .lookup_enable   (lookup_enable),
        .lookup_group    (lookup_group),
        .lookup_detect   (lookup_detect),
        .hec_update      (hec_update),
        .hec_detect      (hec_detect),
        .event_pair      (cell_pair),
        .count_cell      (count_stored),
        .count_hec_error (count_pair_hec_error),
        .count_parity    (count_parity),
        .reg_write       (pair_write),
        .reg_pair        (pair_index),
        .reg_word        (pair_word),
        .reg_enable      (pair_enable),
        .reg_group       (pair_group),
        .reg_rdata       (pair_rdata)
    );

    // pages
    logic [8:0] limit0;
    logic [8:0] limit1;
    logic [8:0] held0;
    logic [8:0] held1;
    logic [8:0] free_pages;
    logic       push_request;
    logic [7:0] push_page;
    logic [7:0] push_next;
    logic       push_grant;
    logic       fetch_request;
    logic [7:0] fetch_page;
    logic       fetch_grant;
    logic       fetch_done;
    logic [7:0] fetch_next;
    logic       free;
    logic       free_engine;
    logic [7:0] free_page;

    page_manager u_pages (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .limit0        (limit0),
        .limit1        (limit1),
        .held0         (held0),
        .held1         (held1),
        .free_pages    (free_pages),
        .take          (page_take),
        .ready         (page_ready),
        .ready_page    (ready_page),
        .exhausted     (pages_exhausted),
        .at_limit      (at_limit),
        .commit        (cell_stored),
        .commit_engine (cell_group[0]),
        .free          (free),
        .free_engine   (free_engine),
        .free_page     (free_page),
        .push_request  (push_request),
        .push_page     (push_page),
        .push_next     (push_next),
        .push_grant    (push_grant),
        .fetch_request (fetch_request),
        .fetch_page    (fetch_page),
        .fetch_grant   (fetch_grant),
        .fetch_done    (fetch_done),
        .fetch_next    (fetch_next)
    );

    // cell store and its memories
    logic [1:0]  bank_enable;
    logic [1:0]  bank_write;
    logic [9:0]  bank_addr [2];
    logic [63:0] bank_wdata;
    logic [63:0] bank_rdata [2];
    logic        desc_enable;
    logic        desc_write;
    logic [7:0]  desc_addr;
    logic [47:0] desc_wdata;
    logic [47:0] desc_rdata;

    cell_store u_store (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .time_us       (time_us),
        .cmd_valid     (cmd_valid),
        .cmd_page      (cmd_page),
        .cmd_discard   (cmd_discard),
        .rd_valid      (rd_valid),
        .rd_first      (rd_first),
        .rd_last       (rd_last),
        .rd_data       (rd_data),
        .rd_eof        (rd_eof),
        .rd_clp        (rd_clp),
        .rd_oam        (rd_oam),
        .rd_time       (rd_time),
        .arr_valid     (arr_valid),
        .arr_page      (arr_page),
        .arr_sid       (arr_sid),
        .arr_group     (arr_group),
        .bank_enable   (bank_enable),
        .bank_write    (bank_write),
        .bank_addr     (bank_addr),
        .bank_wdata    (bank_wdata),
        .bank_rdata    (bank_rdata),
        .desc_enable   (desc_enable),
        .desc_write    (desc_write),
        .desc_addr     (desc_addr),
        .desc_wdata    (desc_wdata),
        .desc_rdata    (desc_rdata),
        .word_valid    (store_valid),
        .word_data     (store_data),
        .word_index    (store_index),
        .word_page     (store_page),
        .word_taken    (store_taken),
        .cell_valid    (cell_valid),
        .cell_page     (cell_page),
        .cell_sid      (cell_sid),
        .cell_group    (cell_group),
        .cell_pair     (cell_pair),
        .cell_eof      (cell_eof),
        .cell_clp      (cell_clp),
        .cell_oam      (cell_oam),
        .cell_stored   (cell_stored),
        .push_request  (push_request),
        .push_page     (push_page),
        .push_next     (push_next),
        .push_grant    (push_grant),
        .fetch_request (fetch_request),
        .fetch_page    (fetch_page),
        .fetch_grant   (fetch_grant),
        .fetch_done    (fetch_done),
        .fetch_next    (fetch_next),
        .free          (free),
        .free_engine   (free_engine),
        .free_page     (free_page)
    );

    sram_1p_1024x64 u_bank0 (
        .clk    (core_clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_addr[0]),
        .wdata  (bank_wdata),
        .rdata  (bank_rdata[0])
    );

    sram_1p_1024x64 u_bank1 (
        .clk    (core_clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_addr[1]),
        .wdata  (bank_wdata),
        .rdata  (bank_rdata[1])
    );

    sram_1p_256x48 u_desc (
        .clk    (core_clk),
        .enable (desc_enable),
        .write  (desc_write),
        .addr   (desc_addr),
        .wdata  (desc_wdata),
        .rdata  (desc_rdata)
    );

    lane_regs u_regs (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .csr_req             (csr_req),
        .csr_write           (csr_write),
        .csr_addr            (csr_addr),
        .csr_wdata           (csr_wdata),
        .csr_ack             (csr_ack),
        .csr_rdata           (csr_rdata),
        .correct_enable      (correct_enable),
        .limit0              (limit0),
        .limit1              (limit1),
        .free_pages          (free_pages),
        .held0               (held0),
        .held1               (held1),
        .count_stored        (count_stored),
        .count_idle          (count_idle),
        .count_hec_dropped   (count_hec_dropped),
        .count_hec_corrected (count_hec_corrected),
        .count_parity        (count_parity),
        .count_framing       (count_framing),
        .count_unknown       (count_unknown),
        .count_no_page       (count_no_page),
        .pair_write          (pair_write),
        .pair_index          (pair_index),
        .pair_word           (pair_word),
        .pair_enable         (pair_enable),
        .pair_group          (pair_group),
        .pair_rdata          (pair_rdata)
    );

endmodule
