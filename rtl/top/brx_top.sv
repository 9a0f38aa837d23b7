module brx_top (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    input  logic        lane0_clk,
    input  logic        lane0_rst_n,
    input  logic [7:0]  lane0_data,
    input  logic        lane0_parity,
    input  logic        lane0_soc,
    input  logic        lane0_valid,
    input  logic [4:0]  lane0_pair,

    input  logic        lane1_clk,
    input  logic        lane1_rst_n,
    input  logic [7:0]  lane1_data,
    input  logic        lane1_parity,
    input  logic        lane1_soc,
    input  logic        lane1_valid,
    input  logic [4:0]  lane1_pair,

    input  logic        lane2_clk,
    input  logic        lane2_rst_n,
    input  logic [7:0]  lane2_data,
    input  logic        lane2_parity,
    input  logic        lane2_soc,
    input  logic        lane2_valid,
    input  logic [4:0]  lane2_pair,

    input  logic        lane3_clk,
    input  logic        lane3_rst_n,
    input  logic [7:0]  lane3_data,
    input  logic        lane3_parity,
    input  logic        lane3_soc,
    input  logic        lane3_valid,
    input  logic [4:0]  lane3_pair,

    output logic [63:0] frame0_tdata,
    output logic [7:0]  frame0_tkeep,
    output logic        frame0_tlast,
    output logic        frame0_tvalid,
    input  logic        frame0_tready,
    output logic [3:0]  frame0_tid,
    output logic [2:0]  frame0_tuser,

    output logic [63:0] frame1_tdata,
    output logic [7:0]  frame1_tkeep,
    output logic        frame1_tlast,
    output logic        frame1_tvalid,
    input  logic        frame1_tready,
    output logic [3:0]  frame1_tid,
    output logic [2:0]  frame1_tuser,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // core reset of the top; each partition synchronizes its own
    logic core_reset_n;

    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_reset_n)
    );

    // partition ports
    logic [15:0]      time_us;

    logic [3:0]       arr_valid;
    logic [3:0][7:0]  arr_page;
    logic [3:0][11:0] arr_sid;
    logic [3:0][3:0]  arr_group;

    logic [3:0]       cmd_valid;
    logic [3:0][7:0]  cmd_page;
    logic [3:0]       cmd_discard;

    logic [3:0]       rd_valid;
    logic [3:0]       rd_first;
    logic [3:0]       rd_last;
    logic [3:0][63:0] rd_data;
    logic [3:0]       rd_eof;
    logic [3:0]       rd_clp;
    logic [3:0]       rd_oam;
    logic [3:0][15:0] rd_time;

    logic [3:0]       csr_req;
    logic             csr_write;
    logic [7:0]       csr_addr;
    logic [31:0]      csr_wdata;
    logic [3:0]       csr_ack;
    logic [3:0][31:0] csr_rdata;

    // lane partitions
    brx_lane u_lane0 (
        .lane_clk    (lane0_clk),
        .lane_rst_n  (lane0_rst_n),
        .lane_data   (lane0_data),
        .lane_parity (lane0_parity),
        .lane_soc    (lane0_soc),
        .lane_valid  (lane0_valid),
        .lane_pair   (lane0_pair),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0]),
        .time_us     (time_us),
        .arr_valid   (arr_valid[0]),
        .arr_page    (arr_page[0]),
        .arr_sid     (arr_sid[0]),
        .arr_group   (arr_group[0]),
        .cmd_valid   (cmd_valid[0]),
        .cmd_page    (cmd_page[0]),
        .cmd_discard (cmd_discard[0]),
        .rd_valid    (rd_valid[0]),
        .rd_first    (rd_first[0]),
        .rd_last     (rd_last[0]),
        .rd_data     (rd_data[0]),
        .rd_eof      (rd_eof[0]),
        .rd_clp      (rd_clp[0]),
        .rd_oam      (rd_oam[0]),
        .rd_time     (rd_time[0]),
        .csr_req     (csr_req[0]),
        .csr_write   (csr_write),
        .csr_addr    (csr_addr),
        .csr_wdata   (csr_wdata),
        .csr_ack     (csr_ack[0]),
        .csr_rdata   (csr_rdata[0])
    );

    brx_lane u_lane1 (
        .lane_clk    (lane1_clk),
        .lane_rst_n  (lane1_rst_n),
        .lane_data   (lane1_data),
        .lane_parity (lane1_parity),
        .lane_soc    (lane1_soc),
        .lane_valid  (lane1_valid),
        .lane_pair   (lane1_pair),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4]),
        .time_us     (time_us),
        .arr_valid   (arr_valid[1]),
        .arr_page    (arr_page[1]),
        .arr_sid     (arr_sid[1]),
        .arr_group   (arr_group[1]),
        .cmd_valid   (cmd_valid[1]),
        .cmd_page    (cmd_page[1]),
        .cmd_discard (cmd_discard[1]),
        .rd_valid    (rd_valid[1]),
        .rd_first    (rd_first[1]),
        .rd_last     (rd_last[1]),
        .rd_data     (rd_data[1]),
        .rd_eof      (rd_eof[1]),
        .rd_clp      (rd_clp[1]),
        .rd_oam      (rd_oam[1]),
        .rd_time     (rd_time[1]),
        .csr_req     (csr_req[1]),
        .csr_write   (csr_write),
        .csr_addr    (csr_addr),
        .csr_wdata   (csr_wdata),
        .csr_ack     (csr_ack[1]),
        .csr_rdata   (csr_rdata[1])
    );

    brx_lane u_lane2 (
        .lane_clk    (lane2_clk),
        .lane_rst_n  (lane2_rst_n),
        .lane_data   (lane2_data),
        .lane_parity (lane2_parity),
        .lane_soc    (lane2_soc),
        .lane_valid  (lane2_valid),
        .lane_pair   (lane2_pair),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .time_us     (time_us),
        .arr_valid   (arr_valid[2]),
        .arr_page    (arr_page[2]),
        .arr_sid     (arr_sid[2]),
        .arr_group   (arr_group[2]),
        .cmd_valid   (cmd_valid[2]),
        .cmd_page    (cmd_page[2]),
        .cmd_discard (cmd_discard[2]),
        .rd_valid    (rd_valid[2]),
        .rd_first    (rd_first[2]),
        .rd_last     (rd_last[2]),
        .rd_data     (rd_data[2]),
        .rd_eof      (rd_eof[2]),
        .rd_clp      (rd_clp[2]),
        .rd_oam      (rd_oam[2]),
        .rd_time     (rd_time[2]),
        .csr_req     (csr_req[2]),
        .csr_write   (csr_write),
        .csr_addr    (csr_addr),
        .csr_wdata   (csr_wdata),
        .csr_ack     (csr_ack[2]),
        .csr_rdata   (csr_rdata[2])
    );

    brx_lane u_lane3 (
        .lane_clk    (lane3_clk),
        .lane_rst_n  (lane3_rst_n),
        .lane_data   (lane3_data),
        .lane_parity (lane3_parity),
        .lane_soc    (lane3_soc),
        .lane_valid  (lane3_valid),
        .lane_pair   (lane3_pair),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12]),
        .time_us     (time_us),
        .arr_valid   (arr_valid[3]),
        .arr_page    (arr_page[3]),
        .arr_sid     (arr_sid[3]),
        .arr_group   (arr_group[3]),
        .cmd_valid   (cmd_valid[3]),
        .cmd_page    (cmd_page[3]),
        .cmd_discard (cmd_discard[3]),
        .rd_valid    (rd_valid[3]),
        .rd_first    (rd_first[3]),
        .rd_last     (rd_last[3]),
        .rd_data     (rd_data[3]),
        .rd_eof      (rd_eof[3]),
        .rd_clp      (rd_clp[3]),
        .rd_oam      (rd_oam[3]),
        .rd_time     (rd_time[3]),
        .csr_req     (csr_req[3]),
        .csr_write   (csr_write),
        .csr_addr    (csr_addr),
        .csr_wdata   (csr_wdata),
        .csr_ack     (csr_ack[3]),
        .csr_rdata   (csr_rdata[3])
    );

    // the top's own chains are stitched by the flow
    assign scan_out[23:16] = '0;

    timebase u_timebase (
        .clk     (core_clk),
        .rst_n   (core_reset_n),
        .scan_en (scan_en),
        .time_us (time_us)
    );

    // sequence window and its banks
    logic [15:0]       timeout_us;
    logic [15:0]       group_enable;
    logic              enable_write;

    logic [1:0]        win_enable;
    logic              win_write;
    logic [9:0]        win_addr;
    logic [15:0]       win_wdata;
    logic [1:0][15:0]  win_rdata;

    logic [15:0]       head_ready;
    logic [15:0][1:0]  head_lane;
    logic [15:0][7:0]  head_page;
    logic [15:0]       loss_ready;
    logic              clear_block;
    logic [15:0]       step_grant;

    logic              reserve_valid;
    logic [1:0]        reserve_lane;
    logic              discard_valid;
    logic [7:0]        discard_page;
    logic              reserve_free;

    logic              bypass_req;
    logic [3:0]        bypass_group;
    logic [1:0]        bypass_lane;
    logic [7:0]        bypass_page;
    logic              bypass_grant;

    logic              scrub_req;
    logic              scrub_close;
    logic [3:0]        scrub_group;
    logic [1:0]        scrub_lane;
    logic [7:0]        scrub_page;
    logic              scrub_grant;

    logic [15:0][11:0] e_sid;
    logic [15:0]       enabled;
    logic [15:0]       waiting;
    logic [15:0]       scrubbing;
    logic [15:0]       e_set;
    logic [15:0]       ev_delivered;
    logic [15:0]       ev_lost;
    logic [15:0]       ev_duplicate;
    logic [15:0]       ev_late;
    logic [15:0]       ev_beyond;
    logic [15:0]       ev_disabled;

    seq_window u_seq_window (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .time_us       (time_us),
        .timeout_us    (timeout_us),
        .group_enable  (group_enable),
        .enable_write  (enable_write),
        .arr_valid     (arr_valid),
        .arr_page      (arr_page),
        .arr_sid       (arr_sid),
        .arr_group     (arr_group),
        .win_enable    (win_enable),
        .win_write     (win_write),
        .win_addr      (win_addr),
        .win_wdata     (win_wdata),
        .win_rdata     (win_rdata),
        .head_ready    (head_ready),
        .head_lane     (head_lane),
        .head_page     (head_page),
        .loss_ready    (loss_ready),
        .clear_block   (clear_block),
        .step_grant    (step_grant),
        .reserve_valid (reserve_valid),
        .reserve_lane  (reserve_lane),
        .discard_valid (discard_valid),
        .discard_page  (discard_page),
        .reserve_free  (reserve_free),
        .bypass_req    (bypass_req),
        .bypass_group  (bypass_group),
        .bypass_lane   (bypass_lane),
        .bypass_page   (bypass_page),
        .bypass_grant  (bypass_grant),
        .scrub_req     (scrub_req),
        .scrub_close   (scrub_close),
        .scrub_group   (scrub_group),
        .scrub_lane    (scrub_lane),
        .scrub_page    (scrub_page),
        .scrub_grant   (scrub_grant),
        .e_sid         (e_sid),
        .enabled       (enabled),
        .waiting       (waiting),
        .scrubbing     (scrubbing),
        .e_set         (e_set),
        .ev_delivered  (ev_delivered),
        .ev_lost       (ev_lost),
        .ev_duplicate  (ev_duplicate),
        .ev_late       (ev_late),
        .ev_beyond     (ev_beyond),
        .ev_disabled   (ev_disabled)
    );

    sram_1p_1024x16 u_win0 (
        .clk    (core_clk),
        .enable (win_enable[0]),
        .write  (win_write),
        .addr   (win_addr),
        .wdata  (win_wdata),
        .rdata  (win_rdata[0])
    );

    sram_1p_1024x16 u_win1 (
        .clk    (core_clk),
        .enable (win_enable[1]),
        .write  (win_write),
        .addr   (win_addr),
        .wdata  (win_wdata),
        .rdata  (win_rdata[1])
    );

    // Engine buffer entries and delivery's credits per engine. A cell issued
    // in cycle 0 is at the lane's command capture in 2, on rd_ in 5 to 10 and
    // at the engine in 6 to 11, read one cycle after each write. Its credits
    // pulse in 8 to 13 and are spent again from 9 to 14, so with one cell
    // every six cycles 8 words are unreturned at each issue and 14 entries
    // suffice. An end-of-frame cell held for its trailer delays all later
    // reads by 5 cycles, which makes 19.
    localparam int ENGINE_WORDS = 19;

    // delivery and the crossbar to the engines
    logic [1:0]       eng_credit;
    logic [3:0]       route_valid;
    logic [3:0]       route_engine;
    logic [3:0][2:0]  route_group;
    logic [1:0]       mark_valid;
    logic [1:0][1:0]  mark_kind;
    logic [1:0][2:0]  mark_group;

    delivery #(
        .ENGINE_WORDS (ENGINE_WORDS)
    ) u_delivery (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .head_ready    (head_ready),
        .head_lane     (head_lane),
        .head_page     (head_page),
        .loss_ready    (loss_ready),
        .clear_block   (clear_block),
        .step_grant    (step_grant),
        .reserve_valid (reserve_valid),
        .reserve_lane  (reserve_lane),
        .discard_valid (discard_valid),
        .discard_page  (discard_page),
        .reserve_free  (reserve_free),
        .bypass_req    (bypass_req),
        .bypass_group  (bypass_group),
        .bypass_lane   (bypass_lane),
        .bypass_page   (bypass_page),
        .bypass_grant  (bypass_grant),
        .scrub_req     (scrub_req),
        .scrub_close   (scrub_close),
        .scrub_group   (scrub_group),
        .scrub_lane    (scrub_lane),
        .scrub_page    (scrub_page),
        .scrub_grant   (scrub_grant),
        .eng_credit    (eng_credit),
        .cmd_valid     (cmd_valid),
        .cmd_page      (cmd_page),
        .cmd_discard   (cmd_discard),
        .route_valid   (route_valid),
        .route_engine  (route_engine),
        .route_group   (route_group),
        .mark_valid    (mark_valid),
        .mark_kind     (mark_kind),
        .mark_group    (mark_group)
    );

    logic [1:0]       eng_valid;
    logic [1:0][1:0]  eng_kind;
    logic [1:0][2:0]  eng_group;
    logic [1:0]       eng_first;
    logic [1:0][63:0] eng_data;
    logic [1:0]       eng_eof;
    logic [1:0]       eng_oam;
    logic [1:0][15:0] eng_time;

    // The engines count words within a cell from eng_first, so the
    // crossbar's last-word and CLP flags go no further.
    cell_crossbar u_cell_crossbar (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .route_valid  (route_valid),
        .route_engine (route_engine),
        .route_group  (route_group),
        .mark_valid   (mark_valid),
        .mark_kind    (mark_kind),
        .mark_group   (mark_group),
        .rd_valid     (rd_valid),
        .rd_first     (rd_first),
        .rd_last      (rd_last),
        .rd_data      (rd_data),
        .rd_eof       (rd_eof),
        .rd_clp       (rd_clp),
        .rd_oam       (rd_oam),
        .rd_time      (rd_time),
        .eng_valid    (eng_valid),
        .eng_kind     (eng_kind),
        .eng_group    (eng_group),
        .eng_first    (eng_first),
        .eng_last     (),
        .eng_data     (eng_data),
        .eng_eof      (eng_eof),
        .eng_clp      (),
        .eng_oam      (eng_oam),
        .eng_time     (eng_time)
    );

    // reassembly engines
    logic [1:0]       ev_frame;
    logic [1:0]       ev_crc_error;
    logic [1:0]       ev_length_error;
    logic [1:0]       ev_oam;
    logic [1:0]       delay_valid;
    logic [1:0][15:0] delay_us;

    aal5_engine #(
        .ENGINE       (1'b0),
        .ENGINE_WORDS (ENGINE_WORDS)
    ) u_engine0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .time_us         (time_us),
        .eng_valid       (eng_valid[0]),
        .eng_kind        (eng_kind[0]),
        .eng_group       (eng_group[0]),
        .eng_first       (eng_first[0]),
        .eng_data        (eng_data[0]),
        .eng_eof         (eng_eof[0]),
        .eng_oam         (eng_oam[0]),
        .eng_time        (eng_time[0]),
        .eng_credit      (eng_credit[0]),
        .frame_tdata     (frame0_tdata),
        .frame_tkeep     (frame0_tkeep),
        .frame_tlast     (frame0_tlast),
        .frame_tvalid    (frame0_tvalid),
        .frame_tready    (frame0_tready),
        .frame_tid       (frame0_tid),
        .frame_tuser     (frame0_tuser),
        .ev_frame        (ev_frame[0]),
        .ev_crc_error    (ev_crc_error[0]),
        .ev_length_error (ev_length_error[0]),
        .ev_oam          (ev_oam[0]),
        .delay_valid     (delay_valid[0]),
        .delay_us        (delay_us[0])
    );

    aal5_engine #(
        .ENGINE       (1'b1),
        .ENGINE_WORDS (ENGINE_WORDS)
    ) u_engine1 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .time_us         (time_us),
        .eng_valid       (eng_valid[1]),
        .eng_kind        (eng_kind[1]),
        .eng_group       (eng_group[1]),
        .eng_first       (eng_first[1]),
        .eng_data        (eng_data[1]),
        .eng_eof         (eng_eof[1]),
        .eng_oam         (eng_oam[1]),
        .eng_time        (eng_time[1]),
        .eng_credit      (eng_credit[1]),
        .frame_tdata     (frame1_tdata),
        .frame_tkeep     (frame1_tkeep),
        .frame_tlast     (frame1_tlast),
        .frame_tvalid    (frame1_tvalid),
        .frame_tready    (frame1_tready),
        .frame_tid       (frame1_tid),
        .frame_tuser     (frame1_tuser),
        .ev_frame        (ev_frame[1]),
        .ev_crc_error    (ev_crc_error[1]),
        .ev_length_error (ev_length_error[1]),
        .ev_oam          (ev_oam[1]),
        .delay_valid     (delay_valid[1]),
        .delay_us        (delay_us[1])
    );

    // registers
    logic        reg_request;
    logic        reg_write;
    logic [7:0]  reg_address;
    logic [15:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    reg_file u_reg_file (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .reg_request     (reg_request),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .timeout_us      (timeout_us),
        .group_enable    (group_enable),
        .enable_write    (enable_write),
        .group_sid       (e_sid),
        .group_enabled   (enabled),
        .group_waiting   (waiting),
        .group_scrubbing (scrubbing),
        .group_sid_set   (e_set),
        .ev_delivered    (ev_delivered),
        .ev_lost         (ev_lost),
        .ev_duplicate    (ev_duplicate),
        .ev_late         (ev_late),
        .ev_beyond       (ev_beyond),
        .ev_disabled     (ev_disabled),
        .ev_frame        (ev_frame),
        .ev_crc_error    (ev_crc_error),
        .ev_length_error (ev_length_error),
        .ev_oam          (ev_oam),
        .delay_valid     (delay_valid),
        .delay_us        (delay_us)
    );

    logic        access_start;
    logic        access_write;
    logic [9:0]  access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_rdata;

    // The slave and the bridge's fabric half take fabric_rst_n as the bus's
    // HRESETn with no synchronizer, because the chip releases it on a
    // fabric_clk edge and it is timed as an input.
    csr_bridge u_csr_bridge (
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .fabric_clk       (fabric_clk),
        .fabric_rst_n     (fabric_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_reset_n),
        .core_pin_rst_n   (core_rst_n),
        .access_start     (access_start),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_error     (access_error),
        .access_rdata     (access_rdata),
        .reg_request      (reg_request),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .csr_req          (csr_req),
        .csr_write        (csr_write),
        .csr_addr         (csr_addr),
        .csr_wdata        (csr_wdata),
        .csr_ack          (csr_ack),
        .csr_rdata        (csr_rdata)
    );

    ahb_slave u_ahb_slave (
        .clk            (fabric_clk),
        .rst_n          (fabric_rst_n),
        .scan_en        (scan_en),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

endmodule
