`timescale 1ns/1ps

module brx_tb;

  import brx_tb_pkg::*;

  real watchdog_ns = 2_000_000.0;
  string test_name;

  // clocks

  logic core_clk;
  logic fabric_clk;
  logic lane_clk[LANES];

  // a run can stretch one high phase to move the core edges against the
  // fabric edges
  real core_stretch_ns = 0.0;

  initial begin
    real stretch;
    core_clk = 0;
    #1.3;
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      stretch = core_stretch_ns;
      core_stretch_ns = 0.0;
      #(core_period / 2.0 + stretch);
      core_clk = 0;
    end
  end

  localparam real FABRIC_PERIOD = 20.0;

  // fabric_rst_n is released this long after a fabric_clk rising edge, as
  // HRESETn leaves a flop of the fabric clock
  localparam real FABRIC_RELEASE_NS = 1.0;

  initial begin
    fabric_clk = 0;
    #3.1;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    lane_clk[0] = 0;
    #2.0;
    forever #(lane_period[0] / 2.0) lane_clk[0] = ~lane_clk[0];
  end

  initial begin
    lane_clk[1] = 0;
    #6.3;
    forever #(lane_period[1] / 2.0) lane_clk[1] = ~lane_clk[1];
  end

  initial begin
    lane_clk[2] = 0;
    #10.6;
    forever #(lane_period[2] / 2.0) lane_clk[2] = ~lane_clk[2];
  end

  initial begin
    lane_clk[3] = 0;
    #14.9;
    forever #(lane_period[3] / 2.0) lane_clk[3] = ~lane_clk[3];
  end

  // resets

  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic lane_rst_n[LANES] = '{0, 0, 0, 0};

  // design

  logic [7:0]  lane_data[LANES];
  logic        lane_parity[LANES];
  logic        lane_soc[LANES];
  logic        lane_valid[LANES];
  logic [4:0]  lane_pair[LANES];

  logic [63:0] frame_tdata[2];
  logic [7:0]  frame_tkeep[2];
  logic        frame_tlast[2];
  logic        frame_tvalid[2];
  logic        frame_tready[2];
  logic [3:0]  frame_tid[2];
  logic [2:0]  frame_tuser[2];

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // AHB-Lite bus

  // With ahb_interconnect set, HREADY, HRDATA and HRESP come from the slave
  // that the data phase selects: this slave, or a default slave when hsel
  // was low. Otherwise the slave's hreadyout is looped into its hready.
  bit ahb_interconnect = 0;

  logic        bus_hready;
  logic [31:0] bus_hrdata;
  logic        bus_hresp;
  logic        data_select;
  logic [1:0]  default_state;
  logic        default_hreadyout;
  logic        default_hresp;

  always @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n)
      data_select <= 0;
    else if (bus_hready)
      data_select <= ahb_hsel;

  // default slave: OKAY to IDLE and BUSY, two-cycle ERROR to NONSEQ and SEQ
  always @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n)
      default_state <= 0;
    else if (default_state == 1)
      default_state <= 2;
    else if (bus_hready)
      default_state <= (!ahb_hsel && ahb_htrans[1]) ? 2'd1 : 2'd0;
    else
      default_state <= 0;

  assign default_hreadyout = default_state != 1;
  assign default_hresp = default_state != 0;

  assign bus_hready = !ahb_interconnect ? ahb_hreadyout : data_select ? ahb_hreadyout : default_hreadyout;
  assign bus_hresp = !ahb_interconnect ? ahb_hresp : data_select ? ahb_hresp : default_hresp;
  assign bus_hrdata = (!ahb_interconnect || data_select) ? ahb_hrdata : 32'h0;
  assign ahb_hready = bus_hready;

  // While the bus is in reset, hreadyout must stay high, with hresp OKAY and
  // hrdata zero. The first reset that misses is reported, and the rest are
  // counted. The first edge of the simulation is left out, because a
  // simulation that starts in reset has no falling edge of fabric_rst_n and
  // the reset first acts on that edge.
  int reset_edges = 0;
  int reset_low_edges = 0;
  int reset_response_edges = 0;
  int fabric_resets = 0;
  int fabric_resets_low = 0;
  bit fabric_started = 0;

  always @(posedge fabric_clk) begin
    if (ahb_interconnect && !fabric_rst_n && fabric_started) begin
      reset_edges++;
      if (ahb_hreadyout !== 1'b1)
        reset_low_edges++;
      if (ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
        reset_response_edges++;
    end
    fabric_started = 1;
  end

  always @(posedge fabric_rst_n)
    if (ahb_interconnect) begin
      fabric_resets++;
      if (reset_edges == 0)
        fail("bench: fabric reset released with no fabric edge in it");
      if (reset_low_edges != 0 || reset_response_edges != 0) begin
        fabric_resets_low++;
        if (fabric_resets_low == 1)
          fail($sformatf("ahb: in the fabric reset released at %0.1f ns, of %0d fabric edges, hreadyout was not high on %0d and hresp or hrdata not zero on %0d",
                         $realtime, reset_edges, reset_low_edges, reset_response_edges));
      end
      reset_edges = 0;
      reset_low_edges = 0;
      reset_response_edges = 0;
    end

  brx_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     (lane_data[0]),
    .lane0_parity   (lane_parity[0]),
    .lane0_soc      (lane_soc[0]),
    .lane0_valid    (lane_valid[0]),
    .lane0_pair     (lane_pair[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     (lane_data[1]),
    .lane1_parity   (lane_parity[1]),
    .lane1_soc      (lane_soc[1]),
    .lane1_valid    (lane_valid[1]),
    .lane1_pair     (lane_pair[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     (lane_data[2]),
    .lane2_parity   (lane_parity[2]),
    .lane2_soc      (lane_soc[2]),
    .lane2_valid    (lane_valid[2]),
    .lane2_pair     (lane_pair[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     (lane_data[3]),
    .lane3_parity   (lane_parity[3]),
    .lane3_soc      (lane_soc[3]),
    .lane3_valid    (lane_valid[3]),
    .lane3_pair     (lane_pair[3]),
    .frame0_tdata   (frame_tdata[0]),
    .frame0_tkeep   (frame_tkeep[0]),
    .frame0_tlast   (frame_tlast[0]),
    .frame0_tvalid  (frame_tvalid[0]),
    .frame0_tready  (frame_tready[0]),
    .frame0_tid     (frame_tid[0]),
    .frame0_tuser   (frame_tuser[0]),
    .frame1_tdata   (frame_tdata[1]),
    .frame1_tkeep   (frame_tkeep[1]),
    .frame1_tlast   (frame_tlast[1]),
    .frame1_tvalid  (frame_tvalid[1]),
    .frame1_tready  (frame_tready[1]),
    .frame1_tid     (frame_tid[1]),
    .frame1_tuser   (frame_tuser[1]),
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench components

  brx_lane_driver #(.LANE(0)) u_driver0 (.clk(lane_clk[0]), .rst_n(lane_rst_n[0]), .data(lane_data[0]),
    .parity(lane_parity[0]), .soc(lane_soc[0]), .valid(lane_valid[0]), .pair(lane_pair[0]));
  brx_lane_driver #(.LANE(1)) u_driver1 (.clk(lane_clk[1]), .rst_n(lane_rst_n[1]), .data(lane_data[1]),
    .parity(lane_parity[1]), .soc(lane_soc[1]), .valid(lane_valid[1]), .pair(lane_pair[1]));
  brx_lane_driver #(.LANE(2)) u_driver2 (.clk(lane_clk[2]), .rst_n(lane_rst_n[2]), .data(lane_data[2]),
    .parity(lane_parity[2]), .soc(lane_soc[2]), .valid(lane_valid[2]), .pair(lane_pair[2]));
  brx_lane_driver #(.LANE(3)) u_driver3 (.clk(lane_clk[3]), .rst_n(lane_rst_n[3]), .data(lane_data[3]),
    .parity(lane_parity[3]), .soc(lane_soc[3]), .valid(lane_valid[3]), .pair(lane_pair[3]));

  brx_stream_monitor #(.STREAM(0)) u_monitor0 (.clk(core_clk), .rst_n(core_rst_n), .tdata(frame_tdata[0]),
    .tkeep(frame_tkeep[0]), .tlast(frame_tlast[0]), .tvalid(frame_tvalid[0]), .tready(frame_tready[0]),
    .tid(frame_tid[0]), .tuser(frame_tuser[0]));
  brx_stream_monitor #(.STREAM(1)) u_monitor1 (.clk(core_clk), .rst_n(core_rst_n), .tdata(frame_tdata[1]),
    .tkeep(frame_tkeep[1]), .tlast(frame_tlast[1]), .tvalid(frame_tvalid[1]), .tready(frame_tready[1]),
    .tid(frame_tid[1]), .tuser(frame_tuser[1]));

  brx_ahb_master u_ahb (.clk(fabric_clk), .rst_n(fabric_rst_n), .hsel(ahb_hsel), .haddr(ahb_haddr),
    .htrans(ahb_htrans), .hwrite(ahb_hwrite), .hsize(ahb_hsize), .hwdata(ahb_hwdata),
    .hready(bus_hready), .hrdata(bus_hrdata), .hresp(bus_hresp));

  // register access through the AHB master's request queue

  task automatic ahb_run(brx_ahb_request request);
    ahb_requests.push_back(request);
    while (!request.done)
      @(negedge fabric_clk);
  endtask

  task automatic ahb_transfer(input int address, input bit write, input logic [2:0] size, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int resp);
    brx_ahb_request request = new();
    request.address = address;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    ahb_run(request);
    rdata = request.rdata;
    resp = request.resp;
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    brx_ahb_request request = new();
    request.address = address;
    request.check = CHECK_OKAY;
    ahb_run(request);
    value = request.rdata;
  endtask

  // writes and checks are queued in order and judged by the master; reads wait

  task automatic ahb_sync();
    while (ahb_requests.size() != 0 || ahb_busy)
      @(negedge fabric_clk);
  endtask

  function automatic void reg_write(int address, logic [31:0] value);
    brx_ahb_request request = new();
    request.address = address;
    request.write = 1;
    request.wdata = value;
    request.check = CHECK_OKAY;
    ahb_requests.push_back(request);
    model_write(address, value);
  endfunction

  function automatic void expect_reg(int address, logic [31:0] expected, string what,
                                     logic [31:0] mask = 32'hFFFF_FFFF);
    brx_ahb_request request = new();
    request.address = address;
    request.check = CHECK_VALUE;
    request.expected = expected;
    request.mask = mask;
    request.what = what;
    ahb_requests.push_back(request);
  endfunction

  function automatic void expect_range(int address, int low, int high, string what);
    brx_ahb_request request = new();
    request.address = address;
    request.check = CHECK_RANGE;
    request.low = low;
    request.high = high;
    request.what = what;
    ahb_requests.push_back(request);
  endfunction

  function automatic void expect_error(int address, bit write, logic [2:0] size, string what);
    brx_ahb_request request = new();
    request.address = address;
    request.write = write;
    request.size = size;
    request.wdata = 32'hFFFF_FFFF;
    request.check = CHECK_ERROR;
    request.what = what;
    ahb_requests.push_back(request);
  endfunction

  task automatic ahb_pipelined(input int address0, input bit write0, input logic [31:0] wdata0,
                               input int address1, input bit write1, input logic [31:0] wdata1,
                               output logic [31:0] rdata0, output logic [31:0] rdata1,
                               output int resp0, output int resp1);
    brx_ahb_request first = new();
    brx_ahb_request second = new();
    first.address = address0;
    first.write = write0;
    first.wdata = wdata0;
    second.address = address1;
    second.write = write1;
    second.wdata = wdata1;
    first.next = second;
    ahb_run(first);
    rdata0 = first.rdata;
    rdata1 = second.rdata;
    resp0 = first.resp;
    resp1 = second.resp;
  endtask

  function automatic void ahb_ignored(int address, bit select, logic [1:0] kind);
    brx_ahb_request request = new();
    request.address = address;
    request.select = select;
    request.kind = kind;
    request.check = CHECK_IGNORED;
    ahb_requests.push_back(request);
  endfunction

  // configuration

  function automatic void map_pair(int lane, int pair, int group);
    pair_enabled[lane][pair] = 1;
    pair_group[lane][pair] = group;
    add_pair(group, lane, pair);
  endfunction

  task automatic apply_pairs();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < n_pairs; p++)
        if (pair_enabled[l][p])
          reg_write(pair_reg(l, p, 0), 32'(1 | (pair_group[l][p] << 4)));
    ahb_sync();
  endtask

  task automatic set_enable(int mask);
    for (int g = 0; g < GROUPS; g++)
      if (mask[g] && !group_enabled[g])
        group_epoch[g] = group_log[g].size();
    reg_write(REG_GROUP_ENABLE, 32'(mask));
    for (int g = 0; g < GROUPS; g++)
      group_enabled[g] = mask[g];
    ahb_sync();
  endtask

  function automatic int enabled_mask();
    int mask = 0;
    for (int g = 0; g < GROUPS; g++)
      if (group_enabled[g])
        mask |= 1 << g;
    return mask;
  endfunction

  task automatic reset_all();
    core_rst_n = 0;
    fabric_rst_n = 0;
    for (int l = 0; l < LANES; l++)
      lane_rst_n[l] = 0;
    #200;
    @(negedge core_clk);
    core_rst_n = 1;
    if (ahb_interconnect) begin
      @(posedge fabric_clk);
      #(FABRIC_RELEASE_NS);
    end else begin
      @(negedge fabric_clk);
    end
    fabric_rst_n = 1;
    for (int l = 0; l < LANES; l++) begin
      lane_negedge(l);
      lane_rst_n[l] = 1;
    end
    #200;
  endtask

  task automatic start_test(real lane0, real lane1, real lane2, real lane3);
    lane_period = '{lane0, lane1, lane2, lane3};
    lane_model_reset();
    group_model_reset();
    register_model_reset();
    clear_pairs();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < PAIRS; p++) begin
        pair_delay_ns[l][p] = 0.0;
        pair_used[l][p] = 0;
      end
    for (int g = 0; g < GROUPS; g++)
      group_next_sid[g] = $urandom_range(4095);
    reset_all();
  endtask

  // traffic

  bit feed_on;
  int feed_groups[$];
  int feed_depth = 4;
  int feed_min = 1;
  int feed_max = 200;
  real feed_gap_ns = 0.0;
  int feed_next;

  function automatic bit feed_short();
    for (int i = 0; i < feed_groups.size(); i++) begin
      int g = feed_groups[i];
      foreach (group_pairs_lane[g][k])
        if (lane_queue[group_pairs_lane[g][k]].size() < feed_depth)
          return 1;
    end
    return 0;
  endfunction

  function automatic void send_frame(int group, int length, int length_field = -1, bit corrupt = 0,
                                     bit corrupt_crc = 0);
    brx_cell cells[$];
    segment(group, length, cells, length_field, corrupt, corrupt_crc, $urandom_range(3) == 0);
    distribute(cells, $realtime);
  endfunction

  function automatic void feed_frame();
    int g = feed_groups[feed_next % feed_groups.size()];
    int length = ($urandom_range(9) == 0) ? $urandom_range(1500, feed_max) : $urandom_range(feed_max, feed_min);
    feed_next++;
    send_frame(g, length);
  endfunction

  initial begin
    int guard;
    feed_on = 0;
    feed_next = 0;
    forever begin
      #(feed_gap_ns > 100.0 ? feed_gap_ns : 100.0);
      if (feed_on && feed_groups.size() != 0) begin
        guard = 0;
        while (feed_on && feed_short() && guard < 16) begin
          feed_frame();
          guard++;
          if (feed_gap_ns > 0.0)
            break;
        end
      end
    end
  end

  // waits

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  task automatic wait_lanes(real limit_us = 500.0);
    real start = $realtime;
    while (!lanes_empty()) begin
      #100;
      if ($realtime - start > limit_us * 1000.0) begin
        fail("lane queues did not drain");
        return;
      end
    end
  endtask

  task automatic wait_lane(int lane);
    while (lane_queue[lane].size() != 0 || lane_current[lane] != null)
      lane_edge(lane);
  endtask

  task automatic wait_sent(brx_cell entry);
    while (!entry.sent)
      #100;
  endtask

  task automatic wait_groups(int mask, real limit_us);
    int expected[GROUPS];
    real start = $realtime;
    frame_targets(mask, expected);
    while (frames_pending(mask, expected) && $realtime - start < limit_us * 1000.0)
      #500;
    report_pending(mask, expected, limit_us);
  endtask

  task automatic drain(real limit_us = 0.0);
    wait_lanes();
    #3000;
    wait_groups(16'hFFFF, limit_us > 0.0 ? limit_us : real'(timeout_us) + 150.0);
    #1000;
  endtask

  function automatic int check_frames(bit final_check);
    int delivered = 0;
    for (int g = 0; g < GROUPS; g++)
      delivered += check_group(g, final_check);
    return delivered;
  endfunction

  task automatic prime(int mask);
    brx_cell cells[$];
    ahb_sync();
    for (int g = 0; g < GROUPS; g++)
      if (mask[g]) begin
        cells.delete();
        segment(g, 20, cells);
        place(cells[0], group_pairs_lane[g][0], group_pairs_pair[g][0], $realtime);
      end
    wait_groups(mask, 100.0);
  endtask

  // register checks against the model

  function automatic void check_lanes();
    for (int l = 0; l < LANES; l++) begin
      expect_reg(lane_reg(l, LANE_PAGES), 256, $sformatf("lane %0d LANE_PAGES", l));
      expect_reg(lane_reg(l, PAGES_HELD0), 0, $sformatf("lane %0d PAGES_HELD0", l));
      expect_reg(lane_reg(l, PAGES_HELD1), 0, $sformatf("lane %0d PAGES_HELD1", l));
      expect_reg(lane_reg(l, CNT_STORED), exp_stored[l], $sformatf("lane %0d CNT_STORED", l));
      expect_reg(lane_reg(l, CNT_IDLE), exp_idle[l], $sformatf("lane %0d CNT_IDLE", l));
      expect_reg(lane_reg(l, CNT_HEC_DROPPED), exp_hec_dropped[l], $sformatf("lane %0d CNT_HEC_DROPPED", l));
      expect_reg(lane_reg(l, CNT_HEC_CORRECTED), exp_hec_corrected[l], $sformatf("lane %0d CNT_HEC_CORRECTED", l));
      expect_reg(lane_reg(l, CNT_PARITY), exp_parity[l], $sformatf("lane %0d CNT_PARITY", l));
      expect_range(lane_reg(l, CNT_FRAMING), exp_framing_min[l], exp_framing_max[l], $sformatf("lane %0d CNT_FRAMING", l));
      expect_reg(lane_reg(l, CNT_UNKNOWN_PAIR), exp_unknown[l], $sformatf("lane %0d CNT_UNKNOWN_PAIR", l));
      expect_reg(lane_reg(l, CNT_NO_PAGE), exp_no_page[l], $sformatf("lane %0d CNT_NO_PAGE", l));
      for (int p = 0; p < n_pairs; p++)
        if (pair_used[l][p]) begin
          expect_reg(pair_reg(l, p, 1), exp_pair_cells[l][p], $sformatf("lane %0d PAIR_CELLS %0d", l, p));
          expect_reg(pair_reg(l, p, 2), exp_pair_hec[l][p], $sformatf("lane %0d PAIR_HEC_ERRORS %0d", l, p));
          expect_reg(pair_reg(l, p, 3), exp_pair_parity[l][p], $sformatf("lane %0d PAIR_PARITY_ERRORS %0d", l, p));
        end
    end
  endfunction

  function automatic int expected_next_sid(int group);
    for (int i = group_log[group].size() - 1; i >= group_epoch[group]; i--) begin
      brx_cell entry = group_log[group][i];
      if (entry.fate == FATE_DELIVER || entry.fate == FATE_LOST)
        return (entry.sid + 1) % 4096;
    end
    return -1;
  endfunction

  function automatic void check_group_state(int g);
    int next = expected_next_sid(g);
    logic [31:0] expected = 32'(group_enabled[g]) << 16;
    logic [31:0] mask = 32'h0007_0000;
    if (group_enabled[g]) begin
      mask |= 32'h0008_0000;
      if (next >= 0) begin
        expected |= 32'h0008_0000 | 32'(next);
        mask |= 32'h0000_0FFF;
      end
    end
    expect_reg(group_reg(g, GROUP_STATE), expected, $sformatf("group %0d GROUP_STATE", g), mask);
  endfunction

  function automatic void check_groups(int mask);
    for (int g = 0; g < GROUPS; g++)
      if (mask[g]) begin
        check_group_state(g);
        expect_reg(group_reg(g, GROUP_DELIVERED), count_fate(g, FATE_DELIVER), $sformatf("group %0d GROUP_DELIVERED", g));
        expect_reg(group_reg(g, GROUP_LOST), count_fate(g, FATE_LOST), $sformatf("group %0d GROUP_LOST", g));
        expect_reg(group_reg(g, GROUP_DUPLICATES), exp_dup[g], $sformatf("group %0d GROUP_DUPLICATES", g));
        expect_reg(group_reg(g, GROUP_LATE), exp_late[g], $sformatf("group %0d GROUP_LATE", g));
        expect_reg(group_reg(g, GROUP_BEYOND), exp_beyond[g], $sformatf("group %0d GROUP_BEYOND", g));
        expect_reg(group_reg(g, GROUP_DISABLED), exp_disabled[g], $sformatf("group %0d GROUP_DISABLED", g));
      end
  endfunction

  function automatic void check_engines();
    for (int m = 0; m < 2; m++) begin
      int oam = 0;
      for (int g = m; g < GROUPS; g += 2)
        oam += count_fate(g, FATE_DELIVER, 1);
      expect_reg(engine_reg(m, ENGINE_FRAMES), rx_frames[m], $sformatf("ENGINE_FRAMES %0d", m));
      expect_reg(engine_reg(m, ENGINE_CRC_ERRORS), rx_crc[m], $sformatf("ENGINE_CRC_ERRORS %0d", m));
      expect_reg(engine_reg(m, ENGINE_LENGTH_ERRORS), rx_len[m], $sformatf("ENGINE_LENGTH_ERRORS %0d", m));
      expect_reg(engine_reg(m, ENGINE_OAM_CELLS), oam, $sformatf("ENGINE_OAM_CELLS %0d", m));
    end
  endfunction

  task automatic check_all(int group_mask);
    void'(check_frames(1));
    expect_reg(REG_GROUP_ENABLE, enabled_mask(), "GROUP_ENABLE");
    expect_reg(REG_TIMEOUT, timeout_us, "TIMEOUT");
    check_engines();
    check_groups(group_mask);
    check_lanes();
    ahb_sync();
  endtask

  task automatic finish_test();
    ahb_sync();
    $display("FIGURE cycles %0d", stream_cycle[0]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // workload: all lanes at one cell per 53 clocks, then a backlog release

  task automatic test_workload();
    brx_cell cells[$];
    brx_frame burst;
    int offered;
    int delivered;
    int first_word;
    int last_word;
    int words;
    longint first_cycle;
    longint last_cycle;
    start_test(19.996, 19.996, 19.996, 19.996);
    for (int g = 0; g < 8; g++)
      for (int l = 0; l < LANES; l++)
        map_pair(l, g, g);
    for (int p = 0; p < 8; p++) begin
      pair_delay_ns[1][p] = 1500.0;
      pair_delay_ns[2][p] = 3000.0;
      pair_delay_ns[3][p] = 700.0;
    end
    apply_pairs();
    set_enable('hFF);
    prime('hFF);

    feed_groups = '{0, 1, 2, 3, 4, 5, 6, 7};
    feed_depth = 6;
    feed_min = 1;
    feed_max = 300;
    feed_on = 1;
    wait_us(10.0);
    lane_idle_counting = 1;
    wait_us(100.0);
    lane_idle_counting = 0;
    for (int l = 0; l < LANES; l++)
      if (lane_idle_clocks[l] != 0)
        fail($sformatf("lane %0d idled %0d clocks under full load", l, lane_idle_clocks[l]));

    // backlog of group 0 on lanes 1 to 3 behind a cell held on lane 0, released
    // with no other cell waiting so that the stream rate alone is measured
    feed_groups = '{1, 3, 5, 7};
    wait_us(20.0);
    wait_groups('h55, 100.0);
    segment(0, 40 * 48 - 28, cells);
    place(cells[0], 0, 0, $realtime);
    place(cells[1], 0, 0, $realtime);
    wait_sent(cells[1]);
    feed_on = 0;
    for (int i = 3; i < 35; i++)
      place(cells[i], 1 + (i % 3), 0, $realtime);
    wait_lanes();
    wait_us(3.0);
    wait_groups('hAA, 100.0);
    place_front(cells[2], 0, 0, $realtime);
    for (int i = 35; i < cells.size(); i++)
      place(cells[i], 1 + (i % 3), 0, $realtime);
    wait_us(15.0);
    feed_on = 1;

    feed_groups = '{0, 1, 2, 3, 4, 5, 6, 7};
    wait_us(30.0);
    feed_on = 0;
    drain(100.0);
    delivered = check_frames(1);
    offered = 0;
    for (int l = 0; l < LANES; l++)
      offered += cells_offered[l];
    check_all('hFF);

    // the backlog is cells 3 to 33; cell 34 is there so that the last word
    // of cell 33 is not held back
    burst = null;
    foreach (group_rx[0][i])
      if (group_rx[0][i].first_sid == cells[0].sid)
        burst = group_rx[0][i];
    if (burst == null || burst.word_cycles.size() < 34 * 6) begin
      fail("backlog frame of group 0 not received");
    end else begin
      first_word = 3 * 6;
      last_word = 34 * 6 - 1;
      first_cycle = burst.word_cycles[first_word];
      last_cycle = burst.word_cycles[last_word];
      words = 0;
      foreach (stream_word_cycles[0][i])
        if (stream_word_cycles[0][i] >= first_cycle && stream_word_cycles[0][i] <= last_cycle)
          words++;
      $display("FIGURE burst_cycles_per_word %0.3f", real'(last_cycle - first_cycle + 1) / real'(words));
      $display("backlog of %0d words over lanes 1 to 3 took %0d cycles; the released cell before it took %0d cycles for 6 words",
               words, last_cycle - first_cycle + 1, burst.word_cycles[first_word] - burst.word_cycles[first_word - 6]);
      for (int w = first_word - 5; w <= last_word; w++)
        if (burst.word_cycles[w] != burst.word_cycles[w - 1] + 1)
          $display("gap before word %0d: %0d cycles", w, burst.word_cycles[w] - burst.word_cycles[w - 1]);
    end
    if (delivered > 0)
      $display("FIGURE lane_clocks_per_cell %0.3f", 53.0 * real'(offered) / real'(delivered));
    $display("workload: %0d cells offered, %0d delivered in frames", offered, delivered);
  endtask

  // resets

  task automatic lane_reset_case(int lane);
    brx_cell cells[$];
    logic [31:0] value;
    int resp;
    int group = lane;
    ahb_sync();
    do
      lane_edge(lane);
    while (!(lane_current[lane] != null && lane_current[lane].tracked && lane_byte[lane] == 25));
    #2;
    lane_rst_n[lane] = 0;
    lane_held_idle[lane] = 1;
    repeat (40)
      lane_edge(lane);
    while (lane_current[lane] != null)
      lane_edge(lane);
    segment(group, 20, cells);
    place_front(cells[0], lane, group, 0.0);
    lane_edge(lane);
    lane_held_idle[lane] = 0;
    #3;
    lane_rst_n[lane] = 1;
    ahb_transfer(lane_reg(lane, LANE_CTRL), 1'b0, 3'b010, 32'h0, value, resp);
    if (resp != RESP_OKAY || value != 32'(hec_correct_on[lane]))
      fail($sformatf("lane %0d: LANE_CTRL access just after its reset answered %0d with %08x", lane, resp, value));
    wait_sent(cells[0]);
    if (cells[0].outcome != LANE_RESET)
      fail($sformatf("bench: cell after the lane %0d reset was not in the ignore window", lane));
  endtask

  int reset_after_clocks[$] = '{0, 1, 2, 3, 4, 5, 6};
  string reset_cut_stored[LANES];

  // the reset lands before byte position, or clocks lane clocks after the
  // last byte and phase_ns after a core edge, where the cell may be stored or
  // dropped but not both
  task automatic lane_reset_at(input int lane, input int position, input int clocks, input real phase_ns,
                               input bit ignored, inout logic [31:0] stored_seen, inout logic [31:0] framing_seen);
    brx_cell cells[$];
    brx_cell cut;
    brx_cell next;
    logic [31:0] value;
    logic [31:0] stored_now;
    logic [31:0] framing_now;
    int model_stored = exp_stored[lane];
    int model_framing_min = exp_framing_min[lane];
    int model_framing_max = exp_framing_max[lane];
    int stored;
    int framing;
    int resp;
    int group = lane;
    string where;

    // cut cell
    segment(group, $urandom_range(40, 1), cells);
    cut = cells[0];
    place_front(cut, lane, group, 0.0);
    lane_held_idle[lane] = 0;
    do begin
      lane_negedge(lane);
      #0.5;
    end while (lane_current[lane] != cut);
    lane_held_idle[lane] = 1;
    if (clocks < 0) begin
      where = $sformatf("before byte %0d", position);
      repeat (position)
        lane_edge(lane);
      #(1.0 + 2.0 * (position % 5));
    end else begin
      where = $sformatf("%0d lane clocks after the last byte, %0.1f ns after a core edge", clocks, phase_ns);
      repeat (CELL_BYTES + clocks)
        lane_edge(lane);
      @(posedge core_clk);
      #(phase_ns);
    end
    lane_rst_n[lane] = 0;
    #(60.5 + 20.0 * (position % 3));
    while (lane_current[lane] != null)
      lane_edge(lane);

    // first cell after the release
    cells.delete();
    segment(group, $urandom_range(40, 1), cells);
    next = cells[0];
    place_front(next, lane, group, 0.0);
    lane_edge(lane);
    if (ignored)
      lane_held_idle[lane] = 0;
    #3;
    lane_rst_n[lane] = 1;
    if (!ignored) begin
      repeat (2)
        lane_edge(lane);
      lane_held_idle[lane] = 0;
    end
    lane_negedge(lane);
    #0.5;
    lane_held_idle[lane] = 1;
    if (lane_current[lane] != next)
      fail($sformatf("bench: lane %0d did not start the cell after its reset", lane));
    ahb_transfer(lane_reg(lane, LANE_CTRL), 1'b0, 3'b010, 32'h0, value, resp);
    if (resp != RESP_OKAY || value != 32'(hec_correct_on[lane]))
      fail($sformatf("lane %0d: LANE_CTRL access just after its reset answered %0d with %08x", lane, resp, value));
    wait_sent(next);
    if ((next.outcome == LANE_RESET) != ignored)
      fail($sformatf("bench: cell after the lane %0d reset has outcome %s", lane, next.outcome.name()));

    // a cell cut after its last byte, and taken as stored, was dropped if
    // the lane stored one cell fewer
    wait_us(0.5);
    reg_read(lane_reg(lane, CNT_STORED), stored_now);
    reg_read(lane_reg(lane, CNT_FRAMING), framing_now);
    stored = int'(stored_now - stored_seen);
    framing = int'(framing_now - framing_seen);
    stored_seen = stored_now;
    framing_seen = framing_now;
    if (clocks >= 0 && cut.outcome == LANE_STORED && stored == exp_stored[lane] - model_stored - 1) begin
      cut.outcome = LANE_RESET;
      cut.fate = FATE_LOST;
      exp_stored[lane]--;
      exp_pair_cells[lane][group]--;
      exp_framing_min[lane]++;
      exp_framing_max[lane]++;
    end
    if (stored != exp_stored[lane] - model_stored || framing < exp_framing_min[lane] - model_framing_min
        || framing > exp_framing_max[lane] - model_framing_max)
      fail($sformatf("lane %0d: reset %s: CNT_STORED +%0d and CNT_FRAMING +%0d, expected +%0d and +%0d to +%0d",
                     lane, where, stored, framing, exp_stored[lane] - model_stored,
                     exp_framing_min[lane] - model_framing_min, exp_framing_max[lane] - model_framing_max));
    if (clocks >= 0 && cut.outcome == LANE_STORED)
      reset_cut_stored[lane] = {reset_cut_stored[lane], $sformatf(" %0d", clocks)};
  endtask

  // every byte position on one lane of four, and the clocks after the last byte
  task automatic lane_reset_sweep(int lane);
    logic [31:0] stored_seen;
    logic [31:0] framing_seen;
    int step = 0;

    // the lane carries these cells alone, so its counters move by them only
    lane_held_idle[lane] = 1;
    while (lane_current[lane] != null)
      lane_edge(lane);
    wait_us(1.0);
    reg_read(lane_reg(lane, CNT_STORED), stored_seen);
    reg_read(lane_reg(lane, CNT_FRAMING), framing_seen);
    reset_cut_stored[lane] = "";
    for (int position = lane; position < CELL_BYTES; position += 4) begin
      lane_reset_at(lane, position, -1, 0.0, step % 2, stored_seen, framing_seen);
      step++;
    end
    foreach (reset_after_clocks[i]) begin
      lane_reset_at(lane, CELL_BYTES, reset_after_clocks[i], 0.5 + 2.5 * ((lane + i) % 4), step % 2,
                    stored_seen, framing_seen);
      step++;
    end
    lane_held_idle[lane] = 0;
    $display("resets: lane %0d stored the cells cut this many lane clocks after their last byte:%s", lane,
             reset_cut_stored[lane]);
  endtask

  task automatic fabric_pulse(int cycles);
    #3;
    fabric_rst_n = 0;
    repeat (cycles)
      @(posedge fabric_clk);
    #3;
    fabric_rst_n = 1;
  endtask

  task automatic wait_address_phase();
    do
      @(posedge fabric_clk);
    while (!(ahb_hsel && ahb_htrans[1]));
  endtask

  // an access whose address phase is sampled on the given rising edge after
  // the fabric reset pin is released
  task automatic fabric_first_cycle_case(int edge_after);
    int lane = edge_after % LANES;
    int resp;
    logic [31:0] value;
    ahb_sync();
    @(posedge fabric_clk);
    fabric_pulse(3);
    repeat (edge_after - 1)
      @(posedge fabric_clk);
    ahb_transfer(lane_reg(lane, PAGE_LIMIT1), 1'b0, 3'b010, 32'h0, value, resp);
    $display("fabric reset: read on edge %0d after the release answered %0d with %0d", edge_after, resp, value);
    if (resp == RESP_OKAY && value != page_limit[lane][1])
      fail($sformatf("fabric reset: read on edge %0d after the release answered OKAY with %0d, PAGE_LIMIT1 is %0d",
                     edge_after, value, page_limit[lane][1]));
    repeat (10)
      @(posedge fabric_clk);
  endtask

  // a write cut by the fabric reset is done whole or not at all
  task automatic fabric_write_case(int k);
    int lane = k % LANES;
    int old_value = page_limit[lane][1];
    int new_value = 100 + k;
    int write_resp;
    int resp;
    logic [31:0] value;
    logic [31:0] unused;
    ahb_sync();
    fork
      ahb_transfer(lane_reg(lane, PAGE_LIMIT1), 1'b1, 3'b010, 32'(new_value), unused, write_resp);
      begin
        wait_address_phase();
        repeat (k)
          @(posedge fabric_clk);
        fabric_pulse(3);
      end
    join
    repeat (10)
      @(posedge fabric_clk);
    ahb_transfer(lane_reg(lane, PAGE_LIMIT1), 1'b0, 3'b010, 32'h0, value, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("fabric reset %0d: read 10 cycles after the reset answered %0d", k, resp));
    else if (value != old_value && value != new_value)
      fail($sformatf("fabric reset %0d: PAGE_LIMIT1 is %0d after a cut write, expected %0d or %0d", k, value, old_value, new_value));
    else if (write_resp == RESP_OKAY && value != new_value)
      fail($sformatf("fabric reset %0d: write answered OKAY but PAGE_LIMIT1 is %0d", k, value));
    if (resp == RESP_OKAY)
      page_limit[lane][1] = int'(value);
  endtask

  // a lane read cut by a fabric reset pulse must not complete the write that
  // follows on the first edge out of reset
  task automatic fabric_read_case(int k);
    int lane = (k + 1) % LANES;
    int read_resp;
    int resp;
    logic [31:0] unused;
    ahb_sync();
    fork
      ahb_transfer(pair_reg(lane, 0, 0), 1'b0, 3'b010, 32'h0, unused, read_resp);
      begin
        wait_address_phase();
        repeat (k)
          @(posedge fabric_clk);
        fabric_pulse(1);
      end
    join
    repeat (2)
      @(posedge fabric_clk);
    ahb_transfer(lane_reg(lane, PAGE_LIMIT0), 1'b1, 3'b010, 32'(60 + k), unused, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("fabric reset %0d: write after a cut read answered %0d", k, resp));
    else
      page_limit[lane][0] = 60 + k;
    expect_reg(lane_reg(lane, PAGE_LIMIT0), page_limit[lane][0], $sformatf("fabric reset %0d: PAGE_LIMIT0 written after a cut read", k));
    expect_reg(lane_reg(lane, PAGE_LIMIT1), page_limit[lane][1], $sformatf("fabric reset %0d: PAGE_LIMIT1", k));
    expect_reg(lane_reg(lane, LANE_CTRL), 1, $sformatf("fabric reset %0d: LANE_CTRL", k));
  endtask

  task automatic core_reset_case();
    brx_cell cells[$];
    brx_cell junk;
    logic [31:0] value;
    int resp;
    int held_sid;
    int cut_before;
    bit stream_busy;
    real start;

    // a group with cells waiting behind a missing head
    map_pair(1, 5, 5);
    map_pair(2, 5, 5);
    reg_write(pair_reg(1, 5, 0), 32'h51);
    reg_write(pair_reg(2, 5, 0), 32'h51);
    reg_write(REG_TIMEOUT, 1000);
    set_enable(enabled_mask() | (1 << 5));
    prime(1 << 5);
    segment(5, 10 * 48 - 20, cells);
    for (int i = 0; i < 3; i++)
      place(cells[i], 1, 5, $realtime);
    for (int i = 4; i < 10; i++)
      place(cells[i], 1 + (i % 2), 5, $realtime);
    for (int i = 4; i < 10; i++)
      wait_sent(cells[i]);
    wait_us(3.0);
    held_sid = cells[3].sid;
    reg_read(group_reg(5, GROUP_STATE), value);
    if (!value[17] || int'(value[11:0]) != held_sid)
      fail($sformatf("group 5 before the core reset: GROUP_STATE %08x, expected cells waiting for SID %0d", value, held_sid));

    // reset in the middle of a frame, with a lane register read outstanding
    start = $realtime;
    do
      @(posedge core_clk);
    while (!((frame_tvalid[0] && (open_frames[0] > 0)) || (frame_tvalid[1] && (open_frames[1] > 0)))
           && $realtime - start < 20000.0);
    stream_busy = frame_tvalid[0] || frame_tvalid[1];
    cut_before = rx_cut[0] + rx_cut[1];
    ahb_sync();
    fork
      begin
        ahb_transfer(lane_reg(2, CNT_STORED), 1'b0, 3'b010, 32'h0, value, resp);
        if (resp != RESP_ERROR)
          fail($sformatf("lane register read cut by the core reset answered %0d", resp));
      end
      begin
        do
          @(posedge fabric_clk);
        while (!(ahb_hsel && ahb_htrans[1]));
        #3;
        core_rst_n = 0;
        feed_on = 0;
        lane_model_frozen = 1;
        for (int l = 0; l < LANES; l++)
          lane_queue[l].delete();
        void'(check_frames(0));
        group_model_reset();
      end
    join
    if (rx_cut[0] + rx_cut[1] == cut_before)
      $display("note: no frame was open on the streams at the core reset (stream busy %0d)", stream_busy);
    expect_error(REG_ID, 0, 3'b010, "read during core reset");
    expect_error(lane_reg(0, LANE_CTRL), 0, 3'b010, "lane read during core reset");
    expect_error(REG_TIMEOUT, 1, 3'b010, "write during core reset");

    // lanes keep sending across the release
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 6; i++) begin
        junk = loose_cell(i, 40, 0);
        place(junk, l, 0, $realtime);
      end
    ahb_sync();
    wait_us(1.0);
    @(posedge fabric_clk);
    #3;
    core_rst_n = 1;
    ahb_transfer(REG_ID, 1'b0, 3'b010, 32'h0, value, resp);
    $display("core reset: ID read on the first edge after the release answered %0d with %08x", resp, value);
    if (!(resp == RESP_ERROR || (resp == RESP_OKAY && value == 32'h4252_5801)))
      fail($sformatf("ID read in the first cycle after the core reset answered %0d with %08x", resp, value));
    wait_lanes();
    wait_us(3.0);

    // everything back at its reset value
    register_model_reset();
    lane_model_reset();
    lane_model_frozen = 0;
    clear_pairs();
    expect_reg(REG_ID, 32'h4252_5801, "ID after core reset");
    expect_reg(REG_TIMEOUT, 1100, "TIMEOUT after core reset");
    expect_reg(REG_GROUP_ENABLE, 0, "GROUP_ENABLE after core reset");
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(group_reg(g, GROUP_STATE), 0, $sformatf("group %0d GROUP_STATE after core reset", g));
      expect_reg(group_reg(g, GROUP_DELIVERED), 0, $sformatf("group %0d GROUP_DELIVERED after core reset", g));
    end
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 5; k++)
        expect_reg(engine_reg(m, k), 0, $sformatf("engine %0d register %0d after core reset", m, k));
    for (int l = 0; l < LANES; l++) begin
      expect_reg(lane_reg(l, LANE_CTRL), 1, $sformatf("lane %0d LANE_CTRL after core reset", l));
      expect_reg(lane_reg(l, LANE_PAGES), 256, $sformatf("lane %0d LANE_PAGES after core reset", l));
      expect_reg(lane_reg(l, PAGE_LIMIT0), 128, $sformatf("lane %0d PAGE_LIMIT0 after core reset", l));
      expect_reg(lane_reg(l, PAGE_LIMIT1), 128, $sformatf("lane %0d PAGE_LIMIT1 after core reset", l));
      expect_reg(lane_reg(l, PAGES_HELD0), 0, $sformatf("lane %0d PAGES_HELD0 after core reset", l));
      expect_reg(lane_reg(l, PAGES_HELD1), 0, $sformatf("lane %0d PAGES_HELD1 after core reset", l));
      expect_reg(lane_reg(l, CNT_STORED), 0, $sformatf("lane %0d CNT_STORED after core reset", l));
      expect_reg(lane_reg(l, CNT_IDLE), 0, $sformatf("lane %0d CNT_IDLE after core reset", l));
      expect_reg(lane_reg(l, CNT_PARITY), 0, $sformatf("lane %0d CNT_PARITY after core reset", l));
      expect_reg(lane_reg(l, CNT_HEC_DROPPED), 0, $sformatf("lane %0d CNT_HEC_DROPPED after core reset", l));
      expect_reg(lane_reg(l, CNT_NO_PAGE), 0, $sformatf("lane %0d CNT_NO_PAGE after core reset", l));
      expect_range(lane_reg(l, CNT_FRAMING), 0, 2, $sformatf("lane %0d CNT_FRAMING after core reset", l));
      expect_range(lane_reg(l, CNT_UNKNOWN_PAIR), 0, 6, $sformatf("lane %0d CNT_UNKNOWN_PAIR after core reset", l));
      for (int p = 0; p < 8; p++) begin
        expect_reg(pair_reg(l, p, 0), 0, $sformatf("lane %0d PAIR_CFG %0d after core reset", l, p));
        expect_reg(pair_reg(l, p, 1), 0, $sformatf("lane %0d PAIR_CELLS %0d after core reset", l, p));
      end
      reg_write(lane_reg(l, CNT_FRAMING), 0);
      reg_write(lane_reg(l, CNT_UNKNOWN_PAIR), 0);
    end
    if (rx_frames[0] + rx_frames[1] != 0)
      fail("frames left the streams from cells sent around the core reset");

    // same slots again: every cell delivered, none taken for a duplicate
    for (int g = 0; g < 4; g++)
      for (int l = 0; l < LANES; l++)
        map_pair(l, g, g);
    map_pair(1, 5, 5);
    map_pair(2, 5, 5);
    apply_pairs();
    reg_write(REG_TIMEOUT, 20);
    set_enable('h2F);
    group_next_sid[5] = held_sid;
    cells.delete();
    segment(5, 7 * 48 - 20, cells);
    foreach (cells[i])
      place(cells[i], 1, 5, $realtime);
    wait_groups(1 << 5, 50.0);
    for (int i = 0; i < 3; i++)
      send_frame(5, $urandom_range(200, 1));
    prime('h0F);
    feed_groups = '{0, 1, 2, 3};
    feed_on = 1;
  endtask

  task automatic test_resets();
    start_test(19.996, 20.004, 19.998, 20.002);
    for (int g = 0; g < 4; g++)
      for (int l = 0; l < LANES; l++)
        map_pair(l, g, g);
    apply_pairs();
    reg_write(REG_TIMEOUT, 20);
    set_enable('h0F);
    prime('h0F);
    feed_groups = '{0, 1, 2, 3};
    feed_depth = 3;
    feed_min = 1;
    feed_max = 200;
    feed_on = 1;
    wait_us(5.0);

    for (int l = 0; l < LANES; l++) begin
      lane_reset_case(l);
      wait_us(3.0);
    end
    feed_on = 0;
    wait_lanes();
    fork
      lane_reset_sweep(0);
      lane_reset_sweep(1);
      lane_reset_sweep(2);
      lane_reset_sweep(3);
    join
    feed_on = 1;
    wait_us(10.0);

    for (int k = 0; k < 6; k++)
      fabric_write_case(k);
    for (int k = 0; k < 6; k++)
      fabric_read_case(k);
    for (int edge_after = 1; edge_after <= 4; edge_after++)
      fabric_first_cycle_case(edge_after);
    for (int l = 0; l < LANES; l++) begin
      reg_write(lane_reg(l, PAGE_LIMIT0), 128);
      reg_write(lane_reg(l, PAGE_LIMIT1), 128);
    end
    feed_on = 0;
    drain();
    check_all('h0F);

    feed_on = 1;
    wait_us(5.0);
    core_reset_case();
    wait_us(15.0);
    feed_on = 0;
    drain();
    check_all('h2F);
  endtask

  // lane errors

  int discovered_pairs;

  task automatic discover_pairs();
    logic [31:0] value;
    discovered_pairs = 0;
    for (int p = 0; p < 21; p++) begin
      reg_write(pair_reg(0, p, 0), 32'h50);
      reg_read(pair_reg(0, p, 0), value);
      if (value == 32'h50 && discovered_pairs == p)
        discovered_pairs = p + 1;
      reg_write(pair_reg(0, p, 0), 0);
    end
    if (discovered_pairs < 8 || discovered_pairs > 20)
      fail($sformatf("PAIR_CFG exists for %0d pairs, expected 8 to 20", discovered_pairs));
    n_pairs = discovered_pairs;
    for (int p = 0; p < PAIRS; p++)
      pair_enabled[0][p] = 0;
    $display("N_PAIRS %0d", n_pairs);
  endtask

  function automatic brx_cell one_cell(int group, int length);
    brx_cell cells[$];
    segment(group, length, cells);
    if (cells.size() != 1)
      fail($sformatf("bench: a %0d-byte frame is not one cell", length));
    return cells[0];
  endfunction

  task automatic put(int lane, int pair, brx_cell entry);
    place(entry, lane, pair, $realtime);
  endtask

  task automatic settle_lane(int lane);
    wait_lane(lane);
    wait_us(2.0);
  endtask

  task automatic error_script(int lane);
    brx_cell cells[$];
    brx_cell entry;
    brx_cell copy;
    int group_a = lane;
    int group_b = 4 + lane;

    // header errors in correction and detection modes
    segment(group_a, 100, cells);
    put(lane, 0, cells[0]);
    inject_hec_error(cells[1], 1);
    put(lane, 0, cells[1]);
    copy = copy_cell(cells[2]);
    inject_hec_error(copy, 1);
    put(lane, 0, copy);
    put(lane, 0, cells[2]);
    entry = one_cell(group_a, 40);
    copy = copy_cell(entry);
    inject_hec_error(copy, 2);
    put(lane, 0, copy);
    copy = copy_cell(entry);
    inject_hec_error(copy, 3);
    put(lane, 0, copy);
    put(lane, 0, entry);
    entry = one_cell(group_a, 30);
    inject_hec_error(entry, 3);
    put(lane, 0, entry);
    put(lane, 0, one_cell(group_a, 20));
    entry = one_cell(group_a, 25);
    copy = copy_cell(entry);
    inject_hec_error(copy, 4);
    put(lane, 0, copy);
    put(lane, 0, entry);
    settle_lane(lane);

    // correction switched off
    reg_write(lane_reg(lane, LANE_CTRL), 0);
    ahb_sync();
    entry = one_cell(group_a, 20);
    copy = copy_cell(entry);
    inject_hec_error(copy, 1);
    put(lane, 0, copy);
    put(lane, 0, entry);
    settle_lane(lane);
    reg_write(lane_reg(lane, LANE_CTRL), 1);
    ahb_sync();

    // a PAIR_CFG write returns the pair to correction mode
    entry = one_cell(group_a, 20);
    inject_hec_error(entry, 1);
    put(lane, 0, entry);
    settle_lane(lane);
    reg_write(pair_reg(lane, 0, 0), 32'(1 | (group_a << 4)));
    ahb_sync();
    entry = one_cell(group_a, 20);
    inject_hec_error(entry, 1);
    put(lane, 0, entry);
    put(lane, 0, one_cell(group_a, 20));

    // parity on payload and header bytes
    cells.delete();
    segment(group_b, 60, cells);
    copy = copy_cell(cells[0]);
    copy.parity_byte = 30;
    put(lane, 1, copy);
    put(lane, 1, cells[0]);
    copy = copy_cell(cells[1]);
    copy.parity_byte = 0;
    put(lane, 1, copy);
    put(lane, 1, cells[1]);

    // short and long cells
    entry = one_cell(group_b, 20);
    copy = copy_cell(entry);
    copy.truncate = 30;
    put(lane, 1, copy);
    put(lane, 1, entry);
    entry = one_cell(group_b, 20);
    entry.stray = 5;
    put(lane, 1, entry);
    put(lane, 1, one_cell(group_b, 20));
    copy = copy_cell(entry);
    copy.truncate = 12;
    copy.parity_byte = 3;
    put(lane, 1, copy);
    put(lane, 1, one_cell(group_b, 20));

    // idle, unassigned, unknown and disabled pairs
    entry = loose_cell(0, 0, 0);
    entry.data[3] = 8'h01;
    entry.data[4] = hec_of(0, 0, 0, 8'h01);
    put(lane, 0, entry);
    put(lane, 1, loose_cell(0, 0, 0));
    put(lane, 2, loose_cell($urandom_range(4095), 99, 0));
    put(lane, 31, loose_cell($urandom_range(4095), 99, 1));
    if (n_pairs < 32)
      put(lane, n_pairs, loose_cell($urandom_range(4095), 99, 0));

    // order of precedence
    entry = loose_cell(0, 0, 0);
    entry.parity_byte = 40;
    put(lane, 0, entry);
    entry = loose_cell($urandom_range(4095), 99, 0);
    inject_hec_error(entry, 2);
    put(lane, 31, entry);
    entry = loose_cell($urandom_range(4095), 98, 0);
    entry.parity_byte = 2;
    put(lane, 2, entry);
    put(lane, 0, one_cell(group_a, 33));

    // idle gaps inside cells
    cells.delete();
    segment(group_a, 150, cells);
    foreach (cells[i]) begin
      cells[i].gap = 7;
      put(lane, 0, cells[i]);
    end
    put(lane, 1, one_cell(group_b, 40));
    cut_cells(lane);
    corrected_idle_cells(lane);
    settle_lane(lane);
  endtask

  // a cell cut by the next start-of-cell byte is counted once as framing,
  // whatever it holds, and never completed by that byte
  task automatic cut_cells(int lane);
    brx_cell entry;
    brx_cell copy;
    int group = 4 + lane;

    // 52 bytes, its SID lost
    entry = one_cell(group, 30);
    entry.truncate = 52;
    put(lane, 1, entry);
    put(lane, 1, one_cell(group, 30));

    // 52 bytes, then the next cell after 0 to 3 idle clocks
    for (int idle = 0; idle < 4; idle++) begin
      entry = one_cell(group, $urandom_range(40, 1));
      copy = copy_cell(entry);
      copy.truncate = 52;
      entry.lead = idle;
      put(lane, 1, copy);
      put(lane, 1, entry);
    end

    // shorter cuts, where the next start-of-cell byte falls into a payload word
    for (int length = 6 + lane; length < 52; length += 4) begin
      entry = one_cell(group, $urandom_range(40, 1));
      copy = copy_cell(entry);
      copy.truncate = length;
      entry.lead = length % 3;
      put(lane, 1, copy);
      put(lane, 1, entry);
    end

    // 52 bytes of an idle cell, a disabled pair, a parity error and a header error
    entry = loose_cell(0, 0, 0);
    entry.truncate = 52;
    put(lane, 0, entry);
    entry = loose_cell($urandom_range(4095), 99, 0);
    entry.truncate = 52;
    put(lane, 2, entry);
    entry = one_cell(group, 20);
    copy = copy_cell(entry);
    copy.parity_byte = 30;
    copy.truncate = 52;
    put(lane, 1, copy);
    copy = copy_cell(entry);
    inject_hec_error(copy, 2);
    copy.truncate = 52;
    put(lane, 1, copy);

    // still in correction mode
    inject_hec_error(entry, 1);
    put(lane, 1, entry);
    put(lane, 1, one_cell(group, 20));
  endtask

  // an idle or unassigned header that the HEC corrects is an idle cell, and
  // its correction moves the pair to detection mode
  task automatic corrected_idle_cells(int lane);
    brx_cell entry;
    brx_cell copy;
    brx_cell idle;
    int group = lane;

    put(lane, 0, one_cell(group, 20));
    for (int position = lane; position < 31; position += 4) begin
      idle = loose_cell(0, 0, 0);
      idle.data[3] = 8'((position / 4) % 2);
      idle.data[4] = hec_of(0, 0, 0, idle.data[3]);
      flip_header_bit(idle, position);
      put(lane, 0, idle);
      entry = one_cell(group, 20);
      copy = copy_cell(entry);
      inject_hec_error(copy, 1);
      put(lane, 0, copy);
      put(lane, 0, entry);
    end

    // the same header in detection mode
    for (int i = 0; i < 2; i++) begin
      idle = loose_cell(0, 0, 0);
      flip_header_bit(idle, 8 * lane + 3);
      put(lane, 0, idle);
    end
    put(lane, 0, one_cell(group, 20));

    // an idle header without error leaves either mode as it was
    entry = one_cell(group, 20);
    copy = copy_cell(entry);
    inject_hec_error(copy, 2);
    put(lane, 0, copy);
    put(lane, 0, loose_cell(0, 0, 0));
    copy = copy_cell(entry);
    inject_hec_error(copy, 1);
    put(lane, 0, copy);
    put(lane, 0, entry);
    put(lane, 0, loose_cell(0, 0, 0));
    entry = one_cell(group, 20);
    inject_hec_error(entry, 1);
    put(lane, 0, entry);
    put(lane, 0, one_cell(group, 20));
  endtask

  task automatic test_errors();
    start_test(20.004, 19.996, 20.002, 19.998);
    discover_pairs();
    for (int l = 0; l < LANES; l++) begin
      map_pair(l, 0, l);
      map_pair(l, 1, 4 + l);
      pair_used[l][2] = 1;
    end
    apply_pairs();
    for (int l = 0; l < LANES; l++)
      reg_write(pair_reg(l, 2, 0), 32'h70);
    set_enable('hFF);
    prime('hFF);

    // a short timeout, so that the SIDs of cut cells are soon declared lost
    reg_write(REG_TIMEOUT, 40);
    fork
      error_script(0);
      error_script(1);
      error_script(2);
      error_script(3);
    join
    drain();
    check_all('hFF);
    reg_write(REG_TIMEOUT, 1100);

    // every pair of every lane, and the lane 0 store through its free list
    store_map();
    $display("errors: pair sweep and store fill from %0.1f us", $realtime / 1000.0);
    fork
      store_fill();
      begin
        hec_pairs(1, 0);
        counter_clears(1);
      end
      begin
        hec_pairs(2, 0);
        counter_clears(2);
      end
      begin
        hec_pairs(3, 3);
        counter_clears(3);
      end
    join
    $display("errors: store full at %0.1f us", $realtime / 1000.0);
    store_release();
    drain();
    void'(check_frames(1));
    check_engines();
    check_groups('h0007);
    for (int l = 0; l < LANES; l++) begin
      expect_reg(lane_reg(l, LANE_PAGES), 256, $sformatf("lane %0d LANE_PAGES after the store drained", l));
      expect_reg(lane_reg(l, PAGES_HELD0), 0, $sformatf("lane %0d PAGES_HELD0 after the store drained", l));
      expect_reg(lane_reg(l, PAGES_HELD1), 0, $sformatf("lane %0d PAGES_HELD1 after the store drained", l));
    end
    for (int p = 0; p < n_pairs; p++) begin
      expect_reg(pair_reg(0, p, 1), exp_pair_cells[0][p], $sformatf("lane 0 PAIR_CELLS %0d", p));
      expect_reg(pair_reg(0, p, 2), exp_pair_hec[0][p], $sformatf("lane 0 PAIR_HEC_ERRORS %0d", p));
      expect_reg(pair_reg(0, p, 3), exp_pair_parity[0][p], $sformatf("lane 0 PAIR_PARITY_ERRORS %0d", p));
    end
    ahb_sync();
    $display("errors: store drained at %0.1f us", $realtime / 1000.0);
    counter_clears(0);
  endtask

  // pair header error control, store and free list, counter clears

  brx_cell store_heads[$];
  int store_old_cells[GROUPS];

  // a cell sent whole with a correct header, which a copy can repeat
  function automatic bit clean_cell(brx_cell entry);
    return entry.fate != FATE_CLOSE && !entry.oam && entry.hec_error == 0 && entry.parity_byte < 0
           && entry.truncate == 0 && entry.stray == 0;
  endfunction

  function automatic brx_cell old_cell(int group, int index);
    int found = 0;
    for (int i = 0; i < store_old_cells[group]; i++)
      if (clean_cell(group_log[group][i])) begin
        if (found == index)
          return group_log[group][i];
        found++;
      end
    return null;
  endfunction

  // lane 0 pairs share groups 0 to 2, whose heads come on lane 3
  task automatic store_map();
    for (int g = 0; g < GROUPS; g++)
      store_old_cells[g] = group_log[g].size();
    clear_pairs();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < n_pairs; p++)
        map_pair(l, p, (l == 0) ? p % 3 : (l == 3 && p < 3) ? p : 4 * l + p % 4);
    apply_pairs();
    reg_write(lane_reg(0, PAGE_LIMIT0), 256);
    reg_write(lane_reg(0, PAGE_LIMIT1), 256);
    set_enable('hFFFF);
  endtask

  function automatic int lane_pair_of(int lane, int group, int index);
    int pairs[$];
    for (int p = 0; p < n_pairs; p++)
      if (pair_enabled[lane][p] && pair_group[lane][p] == group)
        pairs.push_back(p);
    return pairs[index % pairs.size()];
  endfunction

  // frames of exactly count cells
  function automatic void frames_of(input int group, input int count, inout brx_cell cells[$]);
    while (count > 0) begin
      int n = $urandom_range(count < 8 ? count : 8, 1);
      segment(group, $urandom_range(48 * n - 8, n == 1 ? 1 : 48 * n - 55), cells, -1, 0, 0, $urandom_range(3) == 0);
      count -= n;
    end
  endfunction

  // on every pair in turn: a single-bit error corrected, an errored copy
  // dropped in detection mode ahead of its correct cell, a single-bit error
  // corrected again, then with LANE_CTRL[0] clear two errored copies dropped
  task automatic hec_pairs(int lane, int first_pair);
    brx_cell entry;
    brx_cell copy;
    for (int step = 0; step < 6; step++) begin
      if (step == 4) begin
        settle_lane(lane);
        reg_write(lane_reg(lane, LANE_CTRL), 0);
        ahb_sync();
      end
      for (int p = first_pair; p < n_pairs; p++) begin
        int kind = ((p + step) % 2 == 0) ? 1 : 3;
        entry = one_cell(pair_group[lane][p], $urandom_range(40, 1));
        if (step == 0 || step == 2)
          inject_hec_error(entry, kind);
        if (step == 1 || step >= 4) begin
          copy = copy_cell(entry);
          inject_hec_error(copy, kind);
          put(lane, p, copy);
        end
        put(lane, p, entry);
      end
    end
    settle_lane(lane);
    reg_write(lane_reg(lane, LANE_CTRL), 1);
    ahb_sync();
  endtask

  // 256 cells held on lane 0 behind the missing heads of groups 0 to 2, so
  // the never-used pages run out and the last ones come from the free list;
  // each pair goes through the header error control steps on the way
  task automatic store_fill();
    brx_cell cells[$];
    int count[3] = '{0, 0, 0};
    int taken[3] = '{0, 0, 0};
    int on_pair[PAIRS];
    brx_cell entry;
    brx_cell copy;
    brx_cell refused;
    for (int i = 0; i < 256; i++)
      count[(i % n_pairs) % 3]++;
    store_heads.delete();
    for (int g = 0; g < 3; g++) begin
      taken[g] = cells.size() + 1;
      frames_of(g, count[g] + 1, cells);
      store_heads.push_back(cells[taken[g] - 1]);
    end
    foreach (on_pair[p])
      on_pair[p] = 0;
    for (int i = 0; i < 256; i++) begin
      int p = i % n_pairs;
      int g = p % 3;
      int kind = (p % 2 == 0) ? 1 : 3;
      entry = cells[taken[g]];
      taken[g]++;
      if (on_pair[p] == 3 || on_pair[p] == 8)
        inject_hec_error(entry, kind);
      if (on_pair[p] == 4) begin
        copy = copy_cell(entry);
        inject_hec_error(copy, 4 - kind);
        place(copy, 0, p, $realtime);
      end
      on_pair[p]++;
      place(entry, 0, p, $realtime);
    end

    // one more cell finds no page
    for (int i = cells.size() - 1; refused == null; i--)
      if (clean_cell(cells[i]))
        refused = copy_cell(cells[i]);
    place(refused, 0, 2, $realtime);
    wait_sent(refused);
    refused.outcome = LANE_NO_PAGE;
    exp_stored[0]--;
    exp_pair_cells[0][2]--;
    exp_no_page[0]++;
    wait_us(2.0);
    expect_reg(lane_reg(0, LANE_PAGES), 0, "lane 0 LANE_PAGES with the store full");
    expect_reg(lane_reg(0, PAGES_HELD0), count[0] + count[2], "lane 0 PAGES_HELD0 with the store full");
    expect_reg(lane_reg(0, PAGES_HELD1), count[1], "lane 0 PAGES_HELD1 with the store full");
    expect_reg(lane_reg(0, CNT_NO_PAGE), exp_no_page[0], "lane 0 CNT_NO_PAGE with the store full");
    for (int g = 0; g < 3; g++)
      expect_reg(group_reg(g, GROUP_STATE), 32'h000B_0000 | store_heads[g].sid,
                 $sformatf("group %0d GROUP_STATE with the store full", g), 32'h000F_0FFF);
    ahb_sync();
  endtask

  // the heads are released while lane 0 takes pages from the free list for
  // a held run of group 0 with duplicates, late copies and dropped cells, and
  // both streams hold off at random
  task automatic store_release();
    brx_cell held[$];
    brx_cell cells[$];
    brx_cell copy;
    brx_cell entry;
    ready_mode[0] = 2;
    ready_percent[0] = 40;
    ready_mode[1] = 3;
    for (int g = 0; g < 3; g++)
      place(store_heads[g], 3, g, $realtime);
    for (int g = 0; g < 3; g++)
      wait_sent(store_heads[g]);
    wait_us(1.0);
    frames_of(0, 14, held);
    frames_of(2, 6, cells);
    for (int i = 1; i < held.size(); i++) begin
      place(held[i], 0, lane_pair_of(0, 0, i), $realtime);
      if (i % 5 == 0) begin
        copy = copy_cell(held[i - 3]);
        place(copy, 0, lane_pair_of(0, 0, i + 1), $realtime);
        exp_dup[0]++;
      end
      if (i % 7 == 0) begin
        copy = copy_cell(old_cell(1, 1 + i / 7));
        place(copy, 0, lane_pair_of(0, 1, i), $realtime);
        exp_late[1]++;
      end
      if (i % 3 == 0 && cells.size() != 0)
        place(cells.pop_front(), 0, lane_pair_of(0, 2, i), $realtime);
    end
    while (cells.size() != 0)
      place(cells.pop_front(), 0, 2, $realtime);

    // a cell for each dropping counter
    copy = copy_cell(held[4]);
    copy.parity_byte = CELL_BYTES - 1;
    place(copy, 0, lane_pair_of(0, 0, 2), $realtime);
    copy = copy_cell(held[5]);
    copy.truncate = 20;
    place(copy, 0, lane_pair_of(0, 0, 3), $realtime);
    entry = loose_cell(0, 0, 0);
    place(entry, 0, 1, $realtime);
    place(loose_cell($urandom_range(4095), 99, 0), 0, 31, $realtime);
    wait_lane(0);
    place(held[0], 3, 0, $realtime);
    wait_sent(held[0]);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
  endtask

  function automatic int lane_counter_max(int lane, int word);
    case (word)
      CNT_STORED: return exp_stored[lane];
      CNT_IDLE: return exp_idle[lane];
      CNT_HEC_DROPPED: return exp_hec_dropped[lane];
      CNT_HEC_CORRECTED: return exp_hec_corrected[lane];
      CNT_PARITY: return exp_parity[lane];
      CNT_FRAMING: return exp_framing_max[lane];
      CNT_UNKNOWN_PAIR: return exp_unknown[lane];
      default: return exp_no_page[lane];
    endcase
  endfunction

  // a counter that reads zero and is meant to stay zero shows nothing about
  // clears, so only the written word and the non-zero counters are read
  function automatic void expect_lane_counters(int lane, string when, int written = -1);
    string names[8] = '{"CNT_STORED", "CNT_IDLE", "CNT_HEC_DROPPED", "CNT_HEC_CORRECTED", "CNT_PARITY",
                        "CNT_FRAMING", "CNT_UNKNOWN_PAIR", "CNT_NO_PAGE"};
    for (int word = CNT_STORED; word <= CNT_NO_PAGE; word++)
      if (word == written || lane_counter_max(lane, word) != 0) begin
        string what = $sformatf("lane %0d %s %s", lane, names[word - CNT_STORED], when);
        if (word == CNT_FRAMING)
          expect_range(lane_reg(lane, word), exp_framing_min[lane], exp_framing_max[lane], what);
        else
          expect_reg(lane_reg(lane, word), lane_counter_max(lane, word), what);
      end
  endfunction

  function automatic void clear_lane_counter(int lane, int word);
    reg_write(lane_reg(lane, word), $urandom);
    case (word)
      CNT_STORED: exp_stored[lane] = 0;
      CNT_IDLE: exp_idle[lane] = 0;
      CNT_HEC_DROPPED: exp_hec_dropped[lane] = 0;
      CNT_HEC_CORRECTED: exp_hec_corrected[lane] = 0;
      CNT_PARITY: exp_parity[lane] = 0;
      CNT_FRAMING: begin
        exp_framing_min[lane] = 0;
        exp_framing_max[lane] = 0;
      end
      CNT_UNKNOWN_PAIR: exp_unknown[lane] = 0;
      default: exp_no_page[lane] = 0;
    endcase
  endfunction

  // a write clears its own counter and no other, and a write to any other
  // word of the window, or to bits outside a field, changes nothing
  task automatic counter_clears(int lane);
    int unused[$];
    int last = n_pairs - 1;
    for (int word = 'h06; word < 'h80; word++)
      if (word < CNT_STORED || (word > CNT_NO_PAGE && word < 'h20) || word >= 'h20 + 4 * n_pairs)
        unused.push_back(word);
    reg_write(lane_reg(lane, LANE_CTRL), 32'hFFFF_FFFF);
    reg_write(lane_reg(lane, PAGE_LIMIT0), 32'hFFFF_FE00 | (200 + lane));
    reg_write(lane_reg(lane, PAGE_LIMIT1), ($urandom & 32'hFFFF_FE00) | (100 + lane));
    reg_write(lane_reg(lane, LANE_PAGES), 32'hFFFF_FFFF);
    reg_write(lane_reg(lane, PAGES_HELD0), 32'hFFFF_FFFF);
    reg_write(lane_reg(lane, PAGES_HELD1), $urandom);
    foreach (unused[i])
      reg_write(lane_reg(lane, unused[i]), (i % 2 == 0) ? 32'hFFFF_FFFF : $urandom);
    reg_write(pair_reg(lane, 0, 0), 32'hFFFF_FF0F | (pair_group[lane][0] << 4));
    reg_write(pair_reg(lane, last, 1), 0);
    exp_pair_cells[lane][last] = 0;
    expect_reg(lane_reg(lane, LANE_CTRL), 1, $sformatf("lane %0d LANE_CTRL", lane));
    expect_reg(lane_reg(lane, PAGE_LIMIT0), 200 + lane, $sformatf("lane %0d PAGE_LIMIT0", lane));
    expect_reg(lane_reg(lane, PAGE_LIMIT1), 100 + lane, $sformatf("lane %0d PAGE_LIMIT1", lane));
    expect_reg(lane_reg(lane, LANE_PAGES), 256, $sformatf("lane %0d LANE_PAGES after a write", lane));
    expect_lane_counters(lane, "after writes to other words");
    foreach (unused[i])
      expect_reg(lane_reg(lane, unused[i]), 0, $sformatf("lane %0d unused word %02x after a write", lane, unused[i]));

    // pair counters are read only where they are not zero
    for (int p = 0; p < n_pairs; p++) begin
      expect_reg(pair_reg(lane, p, 0), 32'(pair_enabled[lane][p] | (pair_group[lane][p] << 4)),
                 $sformatf("lane %0d PAIR_CFG %0d after writes to other words", lane, p));
      if (p == last || exp_pair_cells[lane][p] != 0)
        expect_reg(pair_reg(lane, p, 1), exp_pair_cells[lane][p], $sformatf("lane %0d PAIR_CELLS %0d", lane, p));
      if (exp_pair_hec[lane][p] != 0)
        expect_reg(pair_reg(lane, p, 2), exp_pair_hec[lane][p], $sformatf("lane %0d PAIR_HEC_ERRORS %0d", lane, p));
      if (exp_pair_parity[lane][p] != 0)
        expect_reg(pair_reg(lane, p, 3), exp_pair_parity[lane][p], $sformatf("lane %0d PAIR_PARITY_ERRORS %0d", lane, p));
    end

    // even lanes clear upwards, odd lanes downwards
    for (int k = 0; k < 8; k++) begin
      int word = (lane % 2 == 0) ? CNT_STORED + k : CNT_NO_PAGE - k;
      clear_lane_counter(lane, word);
      expect_lane_counters(lane, $sformatf("after a write to word %02x", word), word);
    end
    ahb_sync();
  endtask

  // order: duplicates, late, beyond, losses, gaps and the low-rate case

  task automatic order_duplicates();
    brx_cell cells[$];
    brx_cell copy;
    logic [31:0] value;
    int next;
    segment(1, 6 * 48 - 20, cells);
    put(0, 1, cells[0]);
    put(1, 1, cells[1]);
    wait_sent(cells[1]);
    wait_us(3.0);
    put(0, 1, cells[3]);
    put(1, 1, cells[4]);
    put(0, 1, cells[5]);
    copy = copy_cell(cells[4]);
    put(1, 1, copy);
    exp_dup[1]++;
    wait_sent(copy);
    wait_us(2.0);
    reg_read(group_reg(1, GROUP_STATE), value);
    if (!value[17] || int'(value[11:0]) != cells[2].sid)
      fail($sformatf("group 1 GROUP_STATE %08x, expected cells waiting for SID %0d", value, cells[2].sid));
    put(1, 1, cells[2]);
    wait_sent(cells[2]);
    wait_us(3.0);
    copy = copy_cell(cells[3]);
    put(0, 1, copy);
    exp_late[1]++;
    next = group_next_sid[1];
    put(1, 1, loose_cell((next + 4096 - 1000) % 4096, 33, 0));
    put(0, 1, loose_cell((next + 2048) % 4096, 33, 0));
    put(1, 1, loose_cell((next + 4095) % 4096, 33, 1));
    exp_late[1] += 3;
    wait_us(2.0);
    for (int i = 0; i < 4; i++)
      send_frame(1, $urandom_range(150, 1));
  endtask

  task automatic order_periodic_loss();
    brx_cell cells[$];
    for (int f = 0; f < 12; f++)
      segment(2, 4 * 48 - 30, cells);
    for (int i = 0; i < 4; i++)
      segment(2, 2 * 48 - 30, cells);
    foreach (cells[i]) begin
      if (i % 4 == 1 && i < 40) begin
        cells[i].fate = FATE_LOST;
        cells[i].sent = 1;
      end else begin
        put((cells[i].sid % 2 == 0) ? 2 : 3, 2, cells[i]);
      end
      wait_us(2.0);
    end
  endtask

  task automatic order_gap();
    brx_cell cells[$];
    brx_cell lone[$];
    brx_cell beyond[$];
    brx_cell missing[$];
    logic [31:0] value;
    for (int f = 0; f < 3; f++)
      segment(3, 3 * 48 - 20, cells);
    foreach (cells[i])
      put(i % 2, 3, cells[i]);
    wait_sent(cells[cells.size() - 1]);
    wait_us(4.0);
    if (group_next_sid[3] != 100)
      fail("bench: gap sequence misaligned");
    segment(3, 127 * 48 - 8, missing);
    segment(3, 20, lone);
    segment(3, 20, beyond);
    segment(3, 71 * 48 - 8, missing);
    segment(3, 10 * 48 - 8, beyond);
    foreach (missing[i]) begin
      missing[i].fate = FATE_LOST;
      missing[i].sent = 1;
    end
    put(0, 3, lone[0]);
    foreach (beyond[i]) begin
      beyond[i].fate = FATE_LOST;
      put(1, 3, beyond[i]);
      exp_beyond[3]++;
    end
    wait_sent(beyond[beyond.size() - 1]);
    wait_us(real'(timeout_us) + 64.0 + 10.0);
    reg_read(group_reg(3, GROUP_STATE), value);
    if (int'(value[11:0]) != 310 || value[17])
      fail($sformatf("group 3 one timeout after the gap: GROUP_STATE %08x, expected E(g) 310 and nothing waiting", value));
    cells.delete();
    for (int f = 0; f < 6; f++)
      segment(3, $urandom_range(120, 1), cells);
    foreach (cells[i])
      put(i % 2, 3, cells[i]);
  endtask

  task automatic order_low_rate();
    brx_cell cells[$];
    pair_delay_ns[3][4] = 8000.0;
    for (int rep = 0; rep < 2; rep++) begin
      wait_us(90.0);
      cells.delete();
      segment(4, 2 * 48 - 30, cells);
      place(cells[0], 3, 4, $realtime + 8000.0);
      place(cells[1], 2, 4, $realtime);
    end
    wait_us(20.0);
  endtask

  task automatic order_simple_loss();
    brx_cell cells[$];
    segment(5, 4 * 48 - 20, cells);
    segment(5, 3 * 48 - 20, cells);
    segment(5, 2 * 48 - 20, cells);
    segment(5, 30, cells);
    segment(5, 70, cells);
    cells[2].fate = FATE_LOST;
    cells[2].sent = 1;
    cells[6].fate = FATE_LOST;
    cells[6].sent = 1;
    foreach (cells[i]) begin
      if (cells[i].fate != FATE_LOST)
        put((i % 2 == 0) ? 0 : 2, 5, cells[i]);
      wait_us(1.0);
    end
  endtask

  // head bypassed behind a beyond-window cell
  task automatic order_beyond_head();
    brx_cell first;
    brx_cell head;
    brx_cell missing[$];
    brx_cell target;
    brx_cell cells[$];
    int due_us;
    set_enable('hFF);
    first = one_cell(0, 20);
    put(2, 0, first);
    wait_sent(first);
    wait_us(2.0);

    head = one_cell(0, 20);
    segment(0, 127 * 48 - 8, missing);
    target = one_cell(0, 20);
    foreach (missing[i]) begin
      missing[i].fate = FATE_LOST;
      missing[i].sent = 1;
    end
    target.fate = FATE_LOST;
    exp_beyond[0]++;
    put(3, 0, target);
    wait_sent(target);
    wait_us(1.0);
    put(2, 0, head);
    wait_sent(head);
    wait_us(2.0);
    due_us = sweep_us_at(target.done_ns) + timeout_us;
    if (head.done_ns + 3_000.0 > sweep_us_ns(due_us - 1))
      fail("bench: group 0 head sent too near the loss");
    expect_reg(group_reg(0, GROUP_STATE), 32'h000B_0000 | (head.sid + 1) % 4096,
               "group 0 GROUP_STATE after its head, with a beyond-window cell waiting");
    ahb_sync();

    wait_until(sweep_us_ns(due_us + 1) + 5_000.0);
    expect_reg(group_reg(0, GROUP_STATE), 32'h0009_0000 | (target.sid + 1) % 4096,
               "group 0 GROUP_STATE one timeout after the beyond-window cell");
    expect_reg(group_reg(0, GROUP_LOST), count_fate(0, FATE_LOST), "group 0 GROUP_LOST one timeout after the beyond-window cell");
    segment(0, 100, cells);
    foreach (cells[i])
      put(2 + i % 2, 0, cells[i]);
    wait_groups(1, 20.0);
  endtask

  // beyond-window SID bypassed as the head
  // the cell before it is stored late in a 64 us unit, and the beyond-window
  // cell comes just before that cell's timeout, so the missing SIDs are
  // stepped over while the beyond-window cell is still young
  task automatic order_target_head();
    brx_cell missing[$];
    brx_cell stored;
    brx_cell target;
    brx_cell early;
    logic [31:0] value;
    int unit;
    int due_us;
    segment(1, 127 * 48 - 8, missing);
    stored = one_cell(1, 20);
    target = one_cell(1, 20);
    early = copy_cell(target);
    foreach (missing[i]) begin
      missing[i].fate = FATE_LOST;
      missing[i].sent = 1;
    end
    exp_beyond[1]++;

    unit = (sweep_us_at($realtime) + 7) / 64;
    wait_until(sweep_us_ns(64 * unit + 57));
    put(0, 1, stored);
    wait_sent(stored);
    if (stored.done_ns + 500.0 > sweep_us_ns(64 * unit + 64))
      fail("bench: group 1 cell stored after its unit");
    wait_until(sweep_us_ns(64 * unit + 60 + timeout_us) - 500.0);
    put(1, 1, early);
    wait_sent(early);
    if (early.done_ns + 1_500.0 > sweep_us_ns(64 * unit + 63 + timeout_us))
      fail("bench: group 1 beyond-window cell too near the loss");

    due_us = sweep_us_at(early.done_ns) + timeout_us;
    do
      reg_read(group_reg(1, GROUP_STATE), value);
    while (int'(value[11:0]) != target.sid && $realtime < sweep_us_ns(due_us) - 3_000.0);
    if (int'(value[11:0]) != target.sid) begin
      fail($sformatf("group 1 GROUP_STATE %08x, expected E(g) at the beyond-window SID %0d", value, target.sid));
      return;
    end
    put(0, 1, target);
    wait_sent(target);
    wait_us(2.0);
    expect_reg(group_reg(1, GROUP_STATE), 32'h0009_0000 | (target.sid + 1) % 4096,
               "group 1 GROUP_STATE after the bypass of its beyond-window SID");
    expect_reg(group_reg(1, GROUP_LOST), count_fate(1, FATE_LOST), "group 1 GROUP_LOST after the bypass of its beyond-window SID");
    ahb_sync();
  endtask

  task automatic test_order();
    start_test(20.002, 19.998, 20.004, 19.996);
    map_pair(0, 1, 1);
    map_pair(1, 1, 1);
    map_pair(2, 2, 2);
    map_pair(3, 2, 2);
    map_pair(0, 3, 3);
    map_pair(1, 3, 3);
    map_pair(2, 4, 4);
    map_pair(3, 4, 4);
    map_pair(0, 5, 5);
    map_pair(2, 5, 5);
    for (int l = 0; l < LANES; l++) begin
      map_pair(l, 6, 6);
      map_pair(l, 7, 7);
    end
    map_pair(2, 0, 0);
    map_pair(3, 0, 0);
    apply_pairs();
    reg_write(REG_TIMEOUT, 16);
    set_enable('hFE);
    group_next_sid[2] = 4089;
    group_next_sid[3] = 90;
    group_next_sid[4] = 1000;
    prime('hFE);
    ready_mode[1] = 2;
    ready_percent[1] = 80;
    feed_groups = '{6, 7};
    feed_depth = 2;
    feed_gap_ns = 3000.0;
    feed_min = 1;
    feed_max = 150;
    feed_on = 1;
    fork
      order_duplicates();
      order_periodic_loss();
      order_gap();
      order_low_rate();
      order_simple_loss();
    join
    feed_on = 0;
    drain();
    fork
      order_beyond_head();
      order_target_head();
    join
    check_all('hFF);
  endtask

  // AAL5 lengths, CRC and length errors, OAM cells, end-of-frame latency

  function automatic void frame_with_oam(input int group, input int length, input int position, input int pti, inout brx_cell cells[$]);
    brx_cell tail[$];
    brx_cell oam;
    segment(group, length, cells);
    for (int i = cells.size() - 1; i >= position; i--)
      tail.push_front(group_log[group].pop_back());
    group_next_sid[group] = (cells[0].sid + position) % 4096;
    oam = oam_cell(group, pti);
    foreach (tail[i]) begin
      tail[i].sid = group_next_sid[group];
      set_header(tail[i], tail[i].sid, 32 + group, tail[i].eof ? 1 : 0, 0);
      group_next_sid[group] = (group_next_sid[group] + 1) % 4096;
      group_log[group].push_back(tail[i]);
    end
    cells.insert(position, oam);
  endfunction

  task automatic latency_frame(int group, int lane, int length, inout real worst_eof, inout real worst_first);
    brx_cell cells[$];
    brx_frame frame;
    real eof_cycles;
    real first_cycles;
    segment(group, length, cells);
    foreach (cells[i])
      place(cells[i], lane, group, $realtime);
    wait_groups(1 << group, 20.0);
    if (group_rx[group].size() == 0)
      return;
    frame = group_rx[group][group_rx[group].size() - 1];
    eof_cycles = (frame.last_ns - cells[cells.size() - 1].done_ns) / core_period;
    first_cycles = (frame.first_ns - cells[0].done_ns) / core_period;
    if (eof_cycles > worst_eof)
      worst_eof = eof_cycles;
    if (cells.size() > 1 && first_cycles > worst_first)
      worst_first = first_cycles;
  endtask

  task automatic test_lengths();
    brx_cell cells[$];
    real worst_eof = 0.0;
    real worst_first = 0.0;
    start_test(19.998, 20.002, 20.004, 19.996);
    for (int l = 0; l < LANES; l++) begin
      map_pair(l, 0, 0);
      map_pair(l, 1, 1);
    end
    map_pair(0, 2, 2);
    map_pair(3, 3, 3);
    apply_pairs();
    set_enable('h0F);
    prime('h0F);
    ready_mode[0] = 3;
    ready_mode[1] = 2;
    ready_percent[1] = 70;

    for (int length = 1; length <= 48; length++)
      send_frame(0, length);
    for (int length = 89; length <= 96; length++)
      send_frame(0, length);
    for (int length = 49; length <= 96; length++)
      send_frame(1, length);
    for (int length = 1; length <= 8; length++)
      send_frame(1, length);
    send_frame(0, 200);
    send_frame(0, 500);
    send_frame(0, 1500);
    send_frame(1, 1000);
    send_frame(1, 2000);

    // CRC and length errors
    send_frame(0, 30, -1, 1);
    send_frame(0, 100, -1, 1);
    send_frame(0, 60, -1, 0, 1);
    send_frame(1, 100, 40);
    send_frame(1, 30, 45);
    send_frame(1, 200, 300);
    send_frame(1, 50, 0);
    send_frame(1, 90, 41);

    // OAM and RM cells inside a frame and between frames
    cells.delete();
    frame_with_oam(0, 120, 2, 5, cells);
    distribute(cells, $realtime);
    cells.delete();
    cells.push_back(oam_cell(0, 4));
    distribute(cells, $realtime);
    send_frame(0, 77);
    cells.delete();
    frame_with_oam(1, 300, 1, 6, cells);
    distribute(cells, $realtime);
    send_frame(1, 64);
    drain();

    // one frame at a time for latency, with both streams ready
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    for (int i = 0; i < 6; i++) begin
      int length = (i == 0) ? 1 : (i == 1) ? 40 : (i == 2) ? 41 : (i == 3) ? 88 : (i == 4) ? 130 : 47;
      latency_frame(2, 0, length, worst_eof, worst_first);
      latency_frame(3, 3, length, worst_eof, worst_first);
    end
    drain();
    check_all('h0F);
    $display("FIGURE lane_to_tlast_cycles %0.1f", worst_eof);
    $display("FIGURE lane_to_first_word_cycles %0.1f", worst_first);
  endtask

  // back-pressure: stream 0 stalled, stream 1 keeps its rate

  task automatic test_backpressure();
    brx_cell stall_cells[LANES][$];
    brx_cell cells[$];
    logic [31:0] value;
    logic [31:0] value1;
    int refused[LANES];
    int due;
    real stall_end;
    start_test(20.002, 19.998, 19.996, 20.004);
    for (int g = 0; g < 4; g++)
      for (int l = 0; l < LANES; l++)
        map_pair(l, g, g);
    apply_pairs();
    for (int l = 0; l < LANES; l++)
      reg_write(lane_reg(l, PAGE_LIMIT0), 16);
    reg_write(REG_TIMEOUT, 16);
    set_enable('h0F);
    prime('h0F);

    // random and bursty ready
    ready_mode[0] = 2;
    ready_percent[0] = 60;
    ready_mode[1] = 3;
    feed_groups = '{0, 1, 2, 3};
    feed_depth = 3;
    feed_min = 1;
    feed_max = 250;
    feed_on = 1;
    wait_us(40.0);
    feed_on = 0;
    drain();
    void'(check_frames(1));
    check_lanes();
    ahb_sync();

    // stream 0 held off while engine 1 traffic runs at full rate
    ready_mode[0] = 1;
    ready_mode[1] = 0;
    feed_groups = '{1, 3};
    feed_depth = 2;
    feed_on = 1;
    for (int i = 0; i < 30; i++) begin
      for (int g = 0; g < 4; g += 2) begin
        cells.delete();
        segment(g, 2 * 48 - 20, cells);
        foreach (cells[c]) begin
          int lane = (i * 2 + c + g) % LANES;
          place(cells[c], lane, g, $realtime);
          stall_cells[lane].push_back(cells[c]);
        end
      end
      wait_us(2.1);
    end
    for (int l = 0; l < LANES; l++)
      foreach (stall_cells[l][i])
        wait_sent(stall_cells[l][i]);
    feed_on = 0;
    stall_end = $realtime;
    wait_lanes();
    wait_us(3.0);

    // engine 1 frames arrive during the stall
    for (int g = 1; g < 4; g += 2) begin
      due = 0;
      foreach (group_log[g][i])
        if (group_log[g][i].eof && group_log[g][i].sent && group_log[g][i].done_ns < stall_end - 5000.0)
          due++;
      if (group_rx[g].size() < due)
        fail($sformatf("group %0d: %0d frames received during the stall of stream 0, %0d due", g, group_rx[g].size(), due));
    end

    // refused cells are the last of engine 0 on each lane
    for (int l = 0; l < LANES; l++) begin
      reg_read(lane_reg(l, CNT_NO_PAGE), value);
      refused[l] = int'(value);
      expect_reg(lane_reg(l, PAGES_HELD0), 16, $sformatf("lane %0d PAGES_HELD0 during the stall", l));
      reg_read(lane_reg(l, PAGES_HELD1), value);
      expect_reg(lane_reg(l, LANE_PAGES), 256 - 16 - value, $sformatf("lane %0d LANE_PAGES during the stall", l));
      if (refused[l] == 0 || refused[l] > stall_cells[l].size())
        fail($sformatf("lane %0d: %0d cells refused a page, expected 1 to %0d", l, refused[l], stall_cells[l].size()));
      for (int i = 0; i < refused[l] && i < stall_cells[l].size(); i++) begin
        brx_cell entry = stall_cells[l][stall_cells[l].size() - 1 - i];
        entry.fate = FATE_LOST;
        entry.outcome = LANE_NO_PAGE;
        exp_stored[l]--;
        exp_pair_cells[l][entry.pair]--;
        exp_no_page[l]++;
      end
      $display("lane %0d: %0d of %0d engine 0 cells refused a page during the stall", l, refused[l], stall_cells[l].size());
    end

    // release; the holes left by refused cells are stepped over within a
    // timeout while only engine 1 traffic runs
    ahb_sync();
    ready_mode[0] = 0;
    feed_groups = '{1, 3};
    feed_depth = 3;
    feed_on = 1;
    stall_end = $realtime;
    do begin
      wait_us(5.0);
      reg_read(group_reg(0, GROUP_STATE), value);
      reg_read(group_reg(2, GROUP_STATE), value1);
    end while ((value[17] || value1[17]) && $realtime - stall_end < (real'(timeout_us) + 64.0 + 30.0) * 1000.0);
    if (value[17] || value1[17])
      fail($sformatf("groups 0 and 2 still waiting %0.0f us after stream 0 was released", ($realtime - stall_end) / 1000.0));
    $display("groups 0 and 2 recovered within %0.0f us of the release", ($realtime - stall_end) / 1000.0);

    // both engines at full rate again with the default page limit
    for (int l = 0; l < LANES; l++)
      reg_write(lane_reg(l, PAGE_LIMIT0), 128);
    ahb_sync();
    feed_groups = '{0, 1, 2, 3};
    wait_us(30.0);
    feed_on = 0;
    drain();
    check_all('h0F);
  endtask

  // disable and enable with cells waiting

  task automatic test_disable();
    brx_cell cells[$];
    brx_cell more[$];
    logic [31:0] value;
    int held_sid;
    int scrub_start;
    real start;
    start_test(19.996, 20.004, 19.996, 20.004);
    for (int g = 0; g < 4; g++)
      for (int l = 0; l < LANES; l++)
        map_pair(l, g, g);
    for (int l = 0; l < 3; l++)
      map_pair(l, 4, 4);
    map_pair(3, 5, 5);
    apply_pairs();
    reg_write(REG_TIMEOUT, 1000);
    set_enable('h3F);
    prime('h3F);
    feed_groups = '{0, 1, 2, 3};
    feed_depth = 2;
    feed_gap_ns = 1500.0;
    feed_on = 1;
    ready_mode[0] = 3;

    // group 4 open frame with cells waiting behind a held cell
    segment(4, 8 * 48 - 20, cells);
    segment(4, 3 * 48 - 20, more);
    for (int i = 0; i < 3; i++)
      put(i, 4, cells[i]);
    wait_sent(cells[2]);
    wait_us(3.0);
    for (int i = 4; i < 8; i++)
      put(i % 3, 4, cells[i]);
    foreach (more[i])
      put(i % 3, 4, more[i]);
    wait_sent(more[2]);
    wait_sent(cells[7]);
    wait_us(3.0);
    held_sid = cells[3].sid;
    reg_read(group_reg(4, GROUP_STATE), value);
    if (!value[17] || int'(value[11:0]) != held_sid)
      fail($sformatf("group 4 GROUP_STATE %08x, expected cells waiting for SID %0d", value, held_sid));

    // group 5 between frames
    send_frame(5, 70);
    send_frame(5, 20);
    wait_groups(1 << 5, 20.0);

    // disable both; group 4 closes its frame with the lost flag
    for (int i = 3; i < 8; i++)
      cells[i].fate = FATE_DROP;
    foreach (more[i])
      more[i].fate = FATE_DROP;
    close_marker(4);
    close_marker(5);
    scrub_start = group_rx[5].size();
    set_enable('h0F);
    expect_reg(REG_GROUP_ENABLE, 'h0F, "GROUP_ENABLE just after disabling groups 4 and 5");
    start = $realtime;
    do
      reg_read(group_reg(4, GROUP_STATE), value);
    while (value[18] && $realtime - start < 50000.0);
    if (value[18] || value[16] || value[17])
      fail($sformatf("group 4 GROUP_STATE %08x after the scrub", value));
    wait_groups(1 << 4, 20.0);

    // arrivals for a disabled group are discarded
    put(1, 4, cells[3]);
    exp_disabled[4]++;
    for (int i = 0; i < 3; i++) begin
      put(i, 4, loose_cell((held_sid + 200 + i) % 4096, 36, 0));
      exp_disabled[4]++;
    end
    put(3, 5, loose_cell(5, 37, 0));
    exp_disabled[5]++;
    wait_us(5.0);
    if (group_rx[5].size() != scrub_start)
      fail("group 5 sent a frame when disabled between frames");

    // every page back, then the same slots again
    feed_on = 0;
    drain();
    void'(check_frames(1));
    check_lanes();
    set_enable('h3F);
    expect_reg(REG_GROUP_ENABLE, 'h3F, "GROUP_ENABLE after enabling groups 4 and 5 again");
    check_group_state(4);
    ahb_sync();
    group_next_sid[4] = held_sid;
    cells.delete();
    segment(4, 20, cells);
    put(0, 4, cells[0]);
    wait_groups(1 << 4, 20.0);
    for (int i = 0; i < 6; i++)
      send_frame(4, $urandom_range(300, 1));
    send_frame(5, 30);
    send_frame(5, 100);
    feed_on = 1;
    wait_us(20.0);
    feed_on = 0;
    drain();
    check_all('h3F);
  endtask

  // register interface

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] value1;
    int resp;
    int resp1;
    int reserved_top[$] = '{'h008, 'h024, 'h028, 'h02C, 'h044, 'h100, 'h1FC, 'h21C, 'h3FC};
    int reserved_lane[$] = '{'h06, 'h07, 'h10, 'h1F, 'h7F};
    start_test(20.004, 20.002, 19.998, 19.996);

    // reset values
    expect_reg(REG_ID, 32'h4252_5801, "ID");
    expect_reg(REG_TIMEOUT, 1100, "TIMEOUT");
    expect_reg(REG_GROUP_ENABLE, 0, "GROUP_ENABLE");
    for (int l = 0; l < LANES; l++) begin
      expect_reg(lane_reg(l, LANE_CTRL), 1, $sformatf("lane %0d LANE_CTRL", l));
      expect_reg(lane_reg(l, LANE_PAGES), 256, $sformatf("lane %0d LANE_PAGES", l));
      expect_reg(lane_reg(l, PAGE_LIMIT0), 128, $sformatf("lane %0d PAGE_LIMIT0", l));
      expect_reg(lane_reg(l, PAGE_LIMIT1), 128, $sformatf("lane %0d PAGE_LIMIT1", l));
      expect_reg(lane_reg(l, PAGES_HELD0), 0, $sformatf("lane %0d PAGES_HELD0", l));
      expect_reg(lane_reg(l, PAGES_HELD1), 0, $sformatf("lane %0d PAGES_HELD1", l));
      for (int w = CNT_STORED; w <= CNT_NO_PAGE; w++)
        expect_reg(lane_reg(l, w), 0, $sformatf("lane %0d counter %0d", l, w));
    end
    for (int g = 0; g < GROUPS; g++)
      expect_reg(group_reg(g, GROUP_STATE), 0, $sformatf("group %0d GROUP_STATE", g));
    discover_pairs();

    // ERROR cases
    expect_error(REG_TIMEOUT, 0, 3'b000, "byte read");
    expect_error(REG_TIMEOUT, 1, 3'b000, "byte write");
    expect_error(REG_TIMEOUT, 0, 3'b001, "halfword read");
    expect_error(REG_TIMEOUT, 1, 3'b001, "halfword write");
    expect_error(REG_TIMEOUT, 0, 3'b011, "doubleword read");
    expect_error(REG_TIMEOUT + 1, 1, 3'b010, "misaligned write");
    expect_error(REG_TIMEOUT + 2, 0, 3'b010, "misaligned read");
    expect_error(lane_reg(1, PAGE_LIMIT0) + 3, 1, 3'b010, "misaligned lane write");
    expect_error(lane_reg(2, LANE_CTRL), 1, 3'b000, "byte lane write");
    expect_error('h400, 0, 3'b010, "read of the hole");
    expect_error('h400, 1, 3'b010, "write of the hole");
    expect_error('h5FC, 0, 3'b010, "read of the hole");
    expect_error('h7FC, 1, 3'b010, "write of the hole");
    expect_reg(REG_TIMEOUT, 1100, "TIMEOUT after refused writes");
    expect_reg(lane_reg(1, PAGE_LIMIT0), 128, "PAGE_LIMIT0 after a refused write");
    expect_reg(lane_reg(2, LANE_CTRL), 1, "LANE_CTRL after a refused write");

    // transfers the slave must not answer
    ahb_ignored('h400, 1'b1, 2'b00);
    ahb_ignored('h400, 1'b1, 2'b01);
    ahb_ignored('h400, 1'b0, 2'b10);
    ahb_ignored('h402, 1'b0, 2'b10);

    // reserved words read zero and ignore writes
    foreach (reserved_top[i]) begin
      reg_write(reserved_top[i], 32'hFFFF_FFFF);
      expect_reg(reserved_top[i], 0, "reserved top word");
    end
    for (int l = 0; l < LANES; l++) begin
      foreach (reserved_lane[i]) begin
        reg_write(lane_reg(l, reserved_lane[i]), 32'hFFFF_FFFF);
        expect_reg(lane_reg(l, reserved_lane[i]), 0, $sformatf("reserved word %02x of lane %0d", reserved_lane[i], l));
      end
      if (n_pairs < 24)
        for (int k = 0; k < 4; k++) begin
          reg_write(pair_reg(l, n_pairs, k), 32'hFFFF_FFFF);
          expect_reg(pair_reg(l, n_pairs, k), 0, $sformatf("lane %0d word of pair %0d", l, n_pairs));
        end
    end
    expect_reg(REG_TIMEOUT, 1100, "TIMEOUT after reserved writes");
    expect_reg(REG_GROUP_ENABLE, 0, "GROUP_ENABLE after reserved writes");

    // read-write fields and read-only registers
    reg_write(REG_TIMEOUT, 32'h1234_ABCD);
    expect_reg(REG_TIMEOUT, 32'h0000_ABCD, "TIMEOUT bits 15:0");
    reg_write(REG_TIMEOUT, 1100);
    reg_write(REG_ID, 0);
    expect_reg(REG_ID, 32'h4252_5801, "ID after a write");
    reg_write(REG_GROUP_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_FFFF, "GROUP_ENABLE all set");
    for (int g = 0; g < GROUPS; g++)
      expect_reg(group_reg(g, GROUP_STATE), 32'h0001_0000, $sformatf("group %0d GROUP_STATE enabled", g), 32'h000F_0000);
    reg_write(REG_GROUP_ENABLE, 32'h1234_5A5A);
    ahb_sync();
    wait_us(5.0);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_5A5A, "GROUP_ENABLE pattern");
    reg_write(REG_GROUP_ENABLE, 32'h0000_A5A5);
    ahb_sync();
    wait_us(5.0);
    expect_reg(REG_GROUP_ENABLE, 32'h0000_A5A5, "GROUP_ENABLE inverse pattern");
    reg_write(REG_GROUP_ENABLE, 0);
    ahb_sync();
    wait_us(5.0);
    expect_reg(REG_GROUP_ENABLE, 0, "GROUP_ENABLE cleared");
    for (int l = 0; l < LANES; l++) begin
      reg_write(lane_reg(l, PAGE_LIMIT0), 32'hFFFF_FE00 | (10 + l));
      reg_write(lane_reg(l, PAGE_LIMIT1), 32'(200 + l));
      reg_write(lane_reg(l, LANE_CTRL), 32'hFFFF_FFFE);
      reg_write(lane_reg(l, LANE_PAGES), 0);
      reg_write(lane_reg(l, PAGES_HELD0), 5);
      for (int p = 0; p < n_pairs; p++)
        reg_write(pair_reg(l, p, 0), 32'hFFFF_FF00 | ((p + l) % 16) << 4);
    end
    for (int l = 0; l < LANES; l++) begin
      expect_reg(lane_reg(l, PAGE_LIMIT0), 10 + l, $sformatf("lane %0d PAGE_LIMIT0", l));
      expect_reg(lane_reg(l, PAGE_LIMIT1), 200 + l, $sformatf("lane %0d PAGE_LIMIT1", l));
      expect_reg(lane_reg(l, LANE_CTRL), 0, $sformatf("lane %0d LANE_CTRL", l));
      expect_reg(lane_reg(l, LANE_PAGES), 256, $sformatf("lane %0d LANE_PAGES after a write", l));
      expect_reg(lane_reg(l, PAGES_HELD0), 0, $sformatf("lane %0d PAGES_HELD0 after a write", l));
      for (int p = 0; p < n_pairs; p++)
        expect_reg(pair_reg(l, p, 0), ((p + l) % 16) << 4, $sformatf("lane %0d PAIR_CFG %0d", l, p));
    end

    // pipelined transfers
    ahb_pipelined(REG_TIMEOUT, 1'b1, 32'd777, REG_TIMEOUT, 1'b0, 32'h0, value, value1, resp, resp1);
    if (resp != RESP_OKAY || resp1 != RESP_OKAY || value1 != 777)
      fail($sformatf("pipelined write and read of TIMEOUT: %0d %0d %0d", resp, resp1, value1));
    ahb_pipelined(REG_ID, 1'b0, 32'h0, lane_reg(3, PAGE_LIMIT1), 1'b0, 32'h0, value, value1, resp, resp1);
    if (resp != RESP_OKAY || resp1 != RESP_OKAY || value != 32'h4252_5801 || value1 != 203)
      fail($sformatf("pipelined reads of ID and PAGE_LIMIT1: %08x %0d", value, value1));
    reg_write(REG_TIMEOUT, 1100);
    for (int l = 0; l < LANES; l++) begin
      reg_write(lane_reg(l, PAGE_LIMIT0), 128);
      reg_write(lane_reg(l, PAGE_LIMIT1), 128);
      reg_write(lane_reg(l, LANE_CTRL), 1);
      for (int p = 0; p < n_pairs; p++)
        reg_write(pair_reg(l, p, 0), 0);
    end

    // traffic for the counters, then clear each one by a write
    for (int l = 0; l < LANES; l++) begin
      map_pair(l, 0, 0);
      map_pair(l, 1, 1);
    end
    apply_pairs();
    set_enable('h03);
    prime('h03);
    for (int i = 0; i < 8; i++) begin
      send_frame(0, $urandom_range(200, 1));
      send_frame(1, $urandom_range(200, 1), -1, i == 3);
    end
    for (int l = 0; l < LANES; l++) begin
      brx_cell entry = loose_cell(0, 0, 0);
      brx_cell bad = one_cell(1, 20);
      brx_cell copy = copy_cell(bad);
      copy.parity_byte = 9;
      put(l, 0, entry);
      put(l, 31, loose_cell(7, 99, 0));
      put(l, 1, copy);
      put(l, 1, bad);
    end
    drain();
    check_all('h03);

    // one cell of engine 1 waits about 10 us behind a late head
    reg_write(engine_reg(1, ENGINE_MAX_DELAY), 0);
    ahb_sync();
    begin
      brx_cell cells[$];
      segment(1, 2 * 48 - 20, cells);
      place(cells[0], 0, 1, $realtime + 10000.0);
      place(cells[1], 1, 1, $realtime);
      wait_groups(1 << 1, 30.0);
    end
    expect_range(engine_reg(1, ENGINE_MAX_DELAY), 7, 13, "ENGINE_MAX_DELAY 1 after a 10 us wait");
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 5; k++) begin
        reg_write(engine_reg(m, k), 32'hFFFF_FFFF);
        expect_reg(engine_reg(m, k), 0, $sformatf("engine %0d register %0d after a clearing write", m, k));
      end
      rx_frames[m] = 0;
      rx_crc[m] = 0;
      rx_len[m] = 0;
    end
    for (int g = 0; g < 2; g++) begin
      for (int k = 1; k < 7; k++) begin
        reg_write(group_reg(g, k), 32'h5555_5555);
        expect_reg(group_reg(g, k), 0, $sformatf("group %0d register %0d after a clearing write", g, k));
      end
      group_count_base[g] = group_log[g].size();
      exp_dup[g] = 0;
      exp_late[g] = 0;
      exp_beyond[g] = 0;
      exp_disabled[g] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int w = CNT_STORED; w <= CNT_NO_PAGE; w++) begin
        reg_write(lane_reg(l, w), 32'h1);
        expect_reg(lane_reg(l, w), 0, $sformatf("lane %0d counter %0d after a clearing write", l, w));
      end
      // every pair, so that each counter's clear is seen, not only those
      // with traffic
      for (int p = 0; p < n_pairs; p++)
        for (int k = 1; k < 4; k++) begin
          reg_write(pair_reg(l, p, k), 32'h0);
          expect_reg(pair_reg(l, p, k), 0, $sformatf("lane %0d pair %0d counter %0d after a clearing write", l, p, k));
        end
      pair_used[l][31] = 0;
    end
    ahb_sync();
    lane_model_reset();
    clear_pairs();
    for (int l = 0; l < LANES; l++) begin
      map_pair(l, 0, 0);
      map_pair(l, 1, 1);
    end
    for (int i = 0; i < 4; i++) begin
      send_frame(0, $urandom_range(100, 1));
      send_frame(1, $urandom_range(100, 1));
    end
    drain();
    check_all('h03);
  endtask

  // fabric resets on an AHB-Lite bus

  // Makes the core edge before at_ns land exactly there. The stretch is set
  // on a rising edge and taken by the next high phase, so at_ns must lie at
  // least two core periods ahead.
  task automatic place_core_edge(real at_ns);
    real rise;
    real offset;
    int periods;
    @(posedge core_clk);
    rise = $realtime;
    periods = int'($floor((at_ns - rise) / core_period));
    offset = at_ns - rise - periods * core_period;
    if (periods < 2)
      fail($sformatf("bench: core edge at %0.3f ns asked for too late", at_ns));
    core_stretch_ns = $floor(offset * 1000.0 + 0.5) / 1000.0;
  endtask

  // Asserts fabric_rst_n assert_ns after an edge, holds it over the given
  // number of rising edges and releases it FABRIC_RELEASE_NS after the last.
  // With core_miss_ns above zero the core edge before the release is placed
  // that much ahead of it, so that the core half's first flop just misses it.
  task automatic fabric_reset_release(int edges, real core_miss_ns = 0.0, real assert_ns = 7.3);
    real start_ns;
    real release_ns;
    ahb_sync();
    @(posedge fabric_clk);
    start_ns = $realtime;
    release_ns = start_ns + (edges + 2) * FABRIC_PERIOD + FABRIC_RELEASE_NS;
    if (core_miss_ns > 0.0)
      place_core_edge(release_ns - core_miss_ns);
    while ($realtime + FABRIC_PERIOD / 2.0 < start_ns + 2 * FABRIC_PERIOD)
      @(posedge fabric_clk);
    #(assert_ns);
    fabric_rst_n = 0;
    while ($realtime + FABRIC_PERIOD / 2.0 < release_ns)
      @(posedge fabric_clk);
    #(FABRIC_RELEASE_NS);
    fabric_rst_n = 1;
    if (core_miss_ns > 0.0 && ($realtime - core_rise_ns < core_miss_ns - 0.001 || $realtime - core_rise_ns > core_miss_ns + 0.001))
      fail($sformatf("bench: core edge %0.3f ns before the fabric release, %0.3f ns asked for", $realtime - core_rise_ns, core_miss_ns));
  endtask

  // one access whose address phase is on the given rising edge after the
  // release, called at the release
  task automatic access_on_edge(input int edge_after, input int address, input bit write, input logic [31:0] wdata,
                                output logic [31:0] rdata, output int resp);
    fork
      begin
        repeat (edge_after - 1)
          @(posedge fabric_clk);
        ahb_transfer(address, write, 3'b010, wdata, rdata, resp);
      end
      begin
        int count = 0;
        do begin
          @(posedge fabric_clk);
          count++;
        end while (!(ahb_hsel && ahb_htrans[1]) && count < 10);
        if (count != edge_after)
          fail($sformatf("bench: address phase of %03x on edge %0d after the release, %0d asked for", address, count, edge_after));
      end
    join
  endtask

  // a reset of four edges, or with shortest set one of exactly one period
  task automatic access_after_release(input int edge_after, input int address, input bit write, input logic [31:0] wdata,
                                      output logic [31:0] rdata, output int resp, input real core_miss_ns = 0.0,
                                      input bit shortest = 0);
    if (shortest)
      fabric_reset_release(1, core_miss_ns, FABRIC_RELEASE_NS);
    else
      fabric_reset_release(4, core_miss_ns);
    access_on_edge(edge_after, address, write, wdata, rdata, resp);
  endtask

  function automatic string access_text(int address, bit write, int edge_after, real core_miss_ns = 0.0,
                                        bit shortest = 0);
    string kind = "read";
    string text;
    if (write)
      kind = "write";
    text = $sformatf("%s of %03x on fabric edge %0d after the release", kind, address, edge_after);
    if (shortest)
      text = {text, " of a one-period reset"};
    if (core_miss_ns > 0.0)
      text = {text, $sformatf(" (core edge %0.1f ns before it)", core_miss_ns)};
    return text;
  endfunction

  function automatic string resp_text(int resp);
    if (resp == RESP_OKAY)
      return "OKAY";
    if (resp == RESP_ERROR)
      return "ERROR";
    return "no response";
  endfunction

  task automatic write_after_release(int edge_after, int address, logic [31:0] value, real core_miss_ns = 0.0,
                                     bit shortest = 0);
    logic [31:0] unused;
    logic [31:0] readback;
    int resp;
    int read_resp;
    string what = access_text(address, 1'b1, edge_after, core_miss_ns, shortest);
    access_after_release(edge_after, address, 1'b1, value, unused, resp, core_miss_ns, shortest);
    ahb_transfer(address, 1'b0, 3'b010, 32'h0, readback, read_resp);
    $display("ahb_reset: %s answered %s, then reads %0d", what, resp_text(resp), readback);
    if (resp != RESP_OKAY)
      fail($sformatf("%s answered %s, expected OKAY", what, resp_text(resp)));
    else if (read_resp != RESP_OKAY || readback != value)
      fail($sformatf("%s answered OKAY, but the register then reads %0d (%s), %0d written", what, readback,
                     resp_text(read_resp), value));
    if (read_resp == RESP_OKAY)
      model_write(address, readback);
  endtask

  task automatic read_after_release(int edge_after, int address, logic [31:0] expected, real core_miss_ns = 0.0,
                                    bit shortest = 0);
    logic [31:0] value;
    int resp;
    string what = access_text(address, 1'b0, edge_after, core_miss_ns, shortest);
    access_after_release(edge_after, address, 1'b0, 32'h0, value, resp, core_miss_ns, shortest);
    $display("ahb_reset: %s answered %s with %0d", what, resp_text(resp), value);
    if (resp != RESP_OKAY)
      fail($sformatf("%s answered %s, expected OKAY", what, resp_text(resp)));
    else if (value != expected)
      fail($sformatf("%s answered OKAY with %0d, expected %0d", what, value, expected));
  endtask

  // a write on the first edge, called at the release, and its read-back
  task automatic write_on_edge_one(int address, logic [31:0] value, string what);
    logic [31:0] unused;
    logic [31:0] readback;
    int resp;
    int read_resp;
    access_on_edge(1, address, 1'b1, value, unused, resp);
    ahb_transfer(address, 1'b0, 3'b010, 32'h0, readback, read_resp);
    $display("ahb_reset: %s answered %s, then reads %0d", what, resp_text(resp), readback);
    if (resp != RESP_OKAY || read_resp != RESP_OKAY || readback != value)
      fail($sformatf("%s answered %s, then reads %0d (%s), %0d written", what, resp_text(resp), readback,
                     resp_text(read_resp), value));
    if (read_resp == RESP_OKAY)
      model_write(address, readback);
  endtask

  task automatic test_ahb_reset();
    logic [31:0] value;
    logic [31:0] value1;
    int resp;
    int resp1;
    real core_miss_ns[2] = '{0.2, FABRIC_RELEASE_NS + 0.2};
    start_test(19.996, 20.004, 19.998, 20.002);
    reg_write(REG_TIMEOUT, 1234);
    reg_write(lane_reg(1, PAGE_LIMIT1), 77);
    expect_reg(REG_TIMEOUT, 1234, "TIMEOUT before the fabric resets");
    expect_reg(lane_reg(1, PAGE_LIMIT1), 77, "lane 1 PAGE_LIMIT1 before the fabric resets");
    ahb_sync();

    // a top and a lane register on each of the first three edges
    for (int edge_after = 1; edge_after <= 3; edge_after++) begin
      write_after_release(edge_after, REG_TIMEOUT, 32'(300 + edge_after));
      read_after_release(edge_after, REG_TIMEOUT, timeout_us);
      write_after_release(edge_after, lane_reg(edge_after, PAGE_LIMIT1), 32'(90 + edge_after));
      read_after_release(edge_after, lane_reg(edge_after, PAGE_LIMIT1), page_limit[edge_after][1]);
    end

    // a write on the first edge and a read held behind it
    fabric_reset_release(4);
    ahb_pipelined(REG_TIMEOUT, 1'b1, 32'd456, REG_TIMEOUT, 1'b0, 32'h0, value, value1, resp, resp1);
    $display("ahb_reset: write and read of TIMEOUT from fabric edge 1 after the release answered %s and %s with %0d",
             resp_text(resp), resp_text(resp1), value1);
    if (resp != RESP_OKAY || resp1 != RESP_OKAY || value1 != 456)
      fail($sformatf("write and read of TIMEOUT from fabric edge 1 after the release answered %s and %s with %0d, expected 456",
                     resp_text(resp), resp_text(resp1), value1));
    model_write(REG_TIMEOUT, 456);

    // A core edge 0.2 ns ahead of the release misses the pin, and one 1.2 ns
    // ahead misses every fabric edge, for a core half that takes the release
    // from a fabric flop. Either way the core half starts a core cycle late.
    foreach (core_miss_ns[i]) begin
      read_after_release(1, REG_TIMEOUT, timeout_us, core_miss_ns[i]);
      write_after_release(1, REG_TIMEOUT, 32'(780 + i), core_miss_ns[i]);
      read_after_release(1, lane_reg(2, PAGE_LIMIT1), page_limit[2][1], core_miss_ns[i]);
    end

    // the shortest reset, one fabric period with one edge in it
    for (int i = 0; i < 3; i++) begin
      real miss = (i == 0) ? 0.0 : core_miss_ns[i - 1];
      write_after_release(1, REG_TIMEOUT, 32'(790 + i), miss, 1'b1);
      read_after_release(1, REG_TIMEOUT, timeout_us, miss, 1'b1);
      write_after_release(1, lane_reg(3, PAGE_LIMIT1), 32'(100 + i), miss, 1'b1);
    end

    // fabric resets in the data phase of a lane read, then a read and a
    // lane write on the first edge after the release
    for (int edges = 1; edges <= 4; edges += 3) begin
      ahb_sync();
      fork
        ahb_transfer(lane_reg(3, PAGE_LIMIT1), 1'b0, 3'b010, 32'h0, value, resp);
        begin
          wait_address_phase();
          repeat (2)
            @(posedge fabric_clk);
          #(FABRIC_RELEASE_NS);
          fabric_rst_n = 0;
          repeat (edges)
            @(posedge fabric_clk);
          #(FABRIC_RELEASE_NS);
          fabric_rst_n = 1;
        end
      join
      access_on_edge(1, REG_TIMEOUT, 1'b0, 32'h0, value, resp);
      $display("ahb_reset: read of TIMEOUT on fabric edge 1 after a reset of %0d edges that cut a lane read answered %s with %0d",
               edges, resp_text(resp), value);
      if (resp != RESP_OKAY || value != timeout_us)
        fail($sformatf("read of TIMEOUT on fabric edge 1 after a reset of %0d edges that cut a lane read answered %s with %0d, expected %0d",
                       edges, resp_text(resp), value, timeout_us));
      ahb_sync();
      fork
        ahb_transfer(lane_reg(3, PAGE_LIMIT1), 1'b0, 3'b010, 32'h0, value, resp);
        begin
          wait_address_phase();
          repeat (2)
            @(posedge fabric_clk);
          #(FABRIC_RELEASE_NS);
          fabric_rst_n = 0;
          repeat (edges)
            @(posedge fabric_clk);
          #(FABRIC_RELEASE_NS);
          fabric_rst_n = 1;
        end
      join
      write_on_edge_one(lane_reg(2, PAGE_LIMIT0), 32'(60 + edges),
                        $sformatf("lane write on fabric edge 1 after a reset of %0d edges that cut a lane read", edges));
    end

    // core domain held in reset: ERROR, and no write done
    ahb_sync();
    @(posedge fabric_clk);
    #3;
    core_rst_n = 0;
    for (int k = 0; k < 2; k++) begin
      string what = access_text(REG_TIMEOUT, k[0], 1);
      access_after_release(1, REG_TIMEOUT, k[0], 32'd555, value, resp);
      $display("ahb_reset: %s during a core reset answered %s", what, resp_text(resp));
      if (resp != RESP_ERROR)
        fail($sformatf("%s during a core reset answered %s, expected ERROR", what, resp_text(resp)));
    end
    @(posedge fabric_clk);
    #3;
    core_rst_n = 1;
    register_model_reset();
    wait_us(1.0);
    expect_reg(REG_TIMEOUT, 1100, "TIMEOUT after the core reset");
    expect_reg(lane_reg(2, PAGE_LIMIT1), 128, "lane 2 PAGE_LIMIT1 after the core reset");
    expect_reg(REG_ID, 32'h4252_5801, "ID after the fabric resets");
    ahb_sync();
    $display("ahb_reset: %0d of the %0d fabric resets missed hreadyout high, hresp OKAY or hrdata zero", fabric_resets_low,
             fabric_resets);
    if (fabric_resets_low > 1)
      fail($sformatf("ahb: %0d of the %0d fabric resets missed hreadyout high, hresp OKAY or hrdata zero", fabric_resets_low,
                     fabric_resets));
  endtask

  // long backlogs from one lane, shared by groups of both engines

  task automatic test_backlog();
    brx_cell frames[2][$];
    logic [31:0] value;
    real hold_us[2];
    start_test(19.996, 20.004, 19.998, 20.002);
    map_pair(0, 0, 0);
    map_pair(1, 0, 0);
    map_pair(2, 1, 1);
    map_pair(1, 1, 1);
    for (int l = 0; l < LANES; l++)
      if (l != 1) begin
        map_pair(l, 2, 2);
        map_pair(l, 3, 3);
      end
    map_pair(1, 5, 5);
    apply_pairs();
    reg_write(REG_TIMEOUT, 1000);
    set_enable('h2F);
    prime('h2F);
    for (int m = 0; m < 2; m++)
      reg_write(engine_reg(m, ENGINE_MAX_DELAY), 0);
    ahb_sync();

    // backlogs of both groups interleaved on lane 1 behind held heads
    segment(0, 52 * 48 - 20, frames[0]);
    segment(1, 52 * 48 - 30, frames[1]);
    for (int i = 1; i < 49; i++) begin
      place(frames[0][i], 1, 0, $realtime);
      place(frames[1][i], 1, 1, $realtime);
    end
    feed_groups = '{2, 3, 5};
    feed_depth = 3;
    feed_min = 1;
    feed_max = 200;
    feed_on = 1;
    wait_sent(frames[0][48]);
    wait_sent(frames[1][48]);
    wait_us(3.0);
    reg_read(lane_reg(1, PAGES_HELD0), value);
    if (value < 48)
      fail($sformatf("lane 1 holds %0d engine 0 pages with 48 cells waiting", value));

    // both heads at once, while lane 1 keeps receiving at full rate
    place_front(frames[0][0], 0, 0, $realtime);
    place_front(frames[1][0], 2, 1, $realtime);
    for (int i = 49; i < frames[0].size(); i++)
      place(frames[0][i], 1, 0, $realtime);
    for (int i = 49; i < frames[1].size(); i++)
      place(frames[1][i], 1, 1, $realtime);
    wait_us(30.0);
    feed_on = 0;
    drain();
    check_all('h2F);

    for (int m = 0; m < 2; m++) begin
      brx_frame frame = (group_rx[m].size() > 1) ? group_rx[m][1] : null;
      if (frame == null || frame.word_ns.size() < 7) begin
        fail($sformatf("backlog frame of group %0d missing", m));
        continue;
      end
      hold_us[m] = (frame.word_ns[6] - frames[m][1].done_ns) / 1000.0;
      reg_read(engine_reg(m, ENGINE_MAX_DELAY), value);
      if (real'(value) < hold_us[m] - 3.0 || real'(value) > hold_us[m] + 3.0)
        fail($sformatf("ENGINE_MAX_DELAY %0d reads %0d us, the oldest backlog cell waited %0.1f us", m, value, hold_us[m]));
    end
  endtask

  // collisions from the protocol models

  // the bench cannot see inside the design, so the cycle that each collision
  // needs is found from the stream and from the outcome of earlier trials

  real lane_fall_ns[LANES] = '{0.0, 0.0, 0.0, 0.0};
  real fabric_rise_ns = 0.0;
  real core_rise_ns = 0.0;

  always @(negedge lane_clk[0]) lane_fall_ns[0] = $realtime;
  always @(negedge lane_clk[1]) lane_fall_ns[1] = $realtime;
  always @(negedge lane_clk[2]) lane_fall_ns[2] = $realtime;
  always @(negedge lane_clk[3]) lane_fall_ns[3] = $realtime;
  always @(posedge fabric_clk) fabric_rise_ns = $realtime;
  always @(posedge core_clk) core_rise_ns = $realtime;

  // a cell that starts on a falling edge ends 52.5 periods later, on the
  // rising edge that takes its last byte
  function automatic real lane_done_near(int lane, real done_ns);
    real period = lane_period[lane];
    real start = done_ns - 52.5 * period;
    start = lane_fall_ns[lane] + $floor((start - lane_fall_ns[lane]) / period + 0.5) * period;
    return start + 52.5 * period;
  endfunction

  function automatic void place_done(brx_cell entry, int lane, int pair, real done_ns);
    place(entry, lane, pair, done_ns - 52.5 * lane_period[lane] - 1.0);
  endfunction

  // core rising edges from the last one seen up to at_ns, so that the
  // difference for two times counts the core cycles between them
  function automatic int core_edges_to(real at_ns);
    return int'($ceil((at_ns - core_rise_ns) / core_period - 1.0e-6));
  endfunction

  function automatic real fabric_rise_near(real at_ns);
    return fabric_rise_ns + $floor((at_ns - fabric_rise_ns) / FABRIC_PERIOD + 0.5) * FABRIC_PERIOD;
  endfunction

  task automatic wait_until(real at_ns);
    if (at_ns < $realtime)
      fail($sformatf("bench: step due at %0.1f ns started late", at_ns));
    else
      #(at_ns - $realtime);
  endtask

  // the master drives an address phase on the falling edge after a request
  // is queued, so the write is queued just before the edge ahead of rise_ns
  task automatic write_at(real rise_ns, int address, logic [31:0] value);
    ahb_sync();
    wait_until(rise_ns - FABRIC_PERIOD / 2.0 - 2.0);
    reg_write(address, value);
  endtask

  // windows kept free of other trials around the timeout rounds

  real quiet_from[$];
  real quiet_to[$];

  task automatic wait_quiet(real length_ns);
    bit clash;
    do begin
      clash = 0;
      while (!lanes_empty())
        #100;
      foreach (quiet_from[i])
        if (!clash && $realtime + length_ns > quiet_from[i] && $realtime < quiet_to[i]) begin
          clash = 1;
          #(quiet_to[i] - $realtime + 1.0);
        end
    end while (clash);
  endtask

  // M1 and P1: heads around the timeout of the cell behind a lost SID, for
  // groups 2 and 3 and for group 4 or 5, whose cell after the head waits for
  // its lane behind a duplicate's discard; a timeout can only expire once per
  // 64 us window unit, so each round is one unit later

  localparam int ROUNDS = 4;
  localparam real ROUND_NS = 64_000.0;

  // head offsets in cycles for groups 2, 3 and the P1 group
  int loss_plan[ROUNDS][3] = '{'{-12, 6, -6}, '{-5, -9, 3}, '{-15, 12, -11}, '{-2, -1, -3}};
  brx_cell calibration_frames[$];
  real loss_edge_ns = 0.0;
  real loss_center_ns = 0.0;
  real loss_low_ns = 0.0;
  real loss_high_ns = 0.0;
  bit loss_low_set = 0;
  bit loss_high_set = 0;
  int setup_lane = 0;
  int round_lanes[LANES];
  brx_cell round_head[3];
  brx_cell round_next;
  brx_cell round_copy;

  string loss_case[$];
  int loss_round[$];
  int loss_lane[$];
  real loss_offset_ns[$];
  bit loss_late[$];
  int loss_group[$];
  int loss_sid[$];
  int loss_next_sid[$];

  function automatic void put_spread(brx_cell entry, int group);
    place(entry, setup_lane, group, $realtime);
    setup_lane = (setup_lane + 1) % LANES;
  endfunction

  // group 3 without its head, to find the loss step on the stream: a frame
  // ending with the head, the next SID dropped for its header, then two more
  task automatic loss_calibration_setup();
    segment(3, 136, calibration_frames);
    segment(3, 136, calibration_frames);
    inject_hec_error(calibration_frames[3], 2);
    foreach (calibration_frames[i])
      if (i != 2)
        place(calibration_frames[i], 3, 3, $realtime);
    wait_sent(calibration_frames[5]);
  endtask

  task automatic loss_setup(int round);
    brx_cell ending[$];
    brx_cell next[$];
    int p1_group = 4 + (round + 1) % 2;
    for (int l = 0; l < LANES; l++)
      round_lanes[l] = (l + round) % LANES;
    for (int t = 0; t < 3; t++) begin
      int group = (t < 2) ? 2 + t : p1_group;
      ending.delete();
      next.delete();
      segment(group, 136, ending);
      segment(group, (t < 2) ? 136 : 232, next);
      inject_hec_error(next[0], 2);
      put_spread(ending[0], group);
      if (t < 2) begin
        put_spread(ending[1], group);
        round_head[t] = ending[2];
      end else begin
        place(ending[2], round_lanes[3], group, $realtime);
        round_head[t] = ending[1];
        round_next = ending[2];
        round_copy = copy_cell(next[next.size() - 1]);
      end
      foreach (next[i])
        put_spread(next[i], group);
    end
  endtask

  task automatic loss_heads(int round, real edge_ns);
    int p1_group = 4 + (round + 1) % 2;
    real done_ns;
    for (int t = 0; t < 3; t++) begin
      int group = (t < 2) ? 2 + t : p1_group;
      done_ns = lane_done_near(round_lanes[t], edge_ns + 10.0 * loss_plan[round - 1][t]);
      place_done(round_head[t], round_lanes[t], group, done_ns);
    end
    done_ns = lane_done_near(round_lanes[3], done_ns + 60.0);
    place_done(round_copy, round_lanes[3], p1_group, done_ns);
  endtask

  task automatic loss_judge(int round, real edge_ns);
    logic [31:0] value;
    int late_step;
    int dup_step;
    bit late;
    real offset;
    int p1_group = 4 + (round + 1) % 2;
    for (int t = 0; t < 3; t++) begin
      int group = (t < 2) ? 2 + t : p1_group;
      reg_read(group_reg(group, GROUP_LATE), value);
      late_step = int'(value) - exp_late[group];
      dup_step = 0;
      if (t == 2) begin
        reg_read(group_reg(group, GROUP_DUPLICATES), value);
        dup_step = int'(value) - exp_dup[group];
      end
      if (!round_head[t].sent || !round_copy.sent)
        fail($sformatf("round %0d: the heads were not sent by %0.1f ns", round, $realtime));
      if (t < 2 && (late_step < 0 || late_step > 1))
        fail($sformatf("round %0d group %0d: GROUP_LATE went up by %0d for one head", round, group, late_step));
      if (t == 2 && (late_step < 0 || dup_step < 0 || late_step + dup_step < 1 || late_step + dup_step > 2))
        fail($sformatf("round %0d group %0d: GROUP_LATE up by %0d and GROUP_DUPLICATES by %0d for a head and a copy",
                       round, group, late_step, dup_step));
      late = (t < 2) ? late_step == 1 : late_step + dup_step == 2;
      exp_late[group] += late_step;
      exp_dup[group] += dup_step;
      if (late)
        round_head[t].fate = FATE_LOST;
      offset = round_head[t].done_ns - edge_ns;
      loss_case.push_back((t < 2) ? "M1" : "P1");
      loss_round.push_back(round);
      loss_lane.push_back(round_lanes[t]);
      loss_offset_ns.push_back(offset);
      loss_late.push_back(late);
      loss_group.push_back(group);
      loss_sid.push_back(round_head[t].sid);
      loss_next_sid.push_back((t < 2) ? -1 : round_next.sid);
      if (late && (!loss_high_set || offset < loss_high_ns)) begin
        loss_high_ns = offset;
        loss_high_set = 1;
      end
      if (!late && (!loss_low_set || offset > loss_low_ns)) begin
        loss_low_ns = offset;
        loss_low_set = 1;
      end
    end
    if (loss_low_set && loss_high_set)
      loss_center_ns = (loss_low_ns + loss_high_ns) / 2.0;
    else if (loss_low_set)
      loss_center_ns = loss_low_ns + 100.0;
    else
      loss_center_ns = loss_high_ns - 100.0;
  endtask

  task automatic loss_rounds();
    real start = $realtime;
    real word_ns;
    real bypass_ns;
    brx_cell head = calibration_frames[2];
    while (cell_word_ns(3, calibration_frames[4].sid) < 0.0 && $realtime - start < 150_000.0)
      #100;
    word_ns = cell_word_ns(3, calibration_frames[4].sid);
    if (word_ns < 0.0) begin
      fail("group 3: no loss step 150 us after its cells were stored");
      return;
    end

    // the head would have met the loss step if it had ended about one
    // bypass latency and three window steps before the released cell's word
    bypass_ns = cell_word_ns(3, calibration_frames[0].sid) - calibration_frames[0].done_ns;
    loss_edge_ns = word_ns - bypass_ns - 25.0;
    $display("collisions: loss step of group 3 seen at %0.1f ns, bypass latency %0.1f ns", word_ns, bypass_ns);
    for (int round = 1; round <= ROUNDS; round++) begin
      quiet_from.push_back(loss_edge_ns + ROUND_NS * round - 51_000.0);
      quiet_to.push_back(loss_edge_ns + ROUND_NS * round - 43_000.0);
      quiet_from.push_back(loss_edge_ns + ROUND_NS * round - 3_000.0);
      quiet_to.push_back(loss_edge_ns + ROUND_NS * round + 7_000.0);
    end

    for (int round = 1; round <= ROUNDS; round++) begin
      real edge_ns = loss_edge_ns + ROUND_NS * round;
      wait_until(edge_ns - 50_000.0);
      loss_setup(round);
      if (round == 1) begin
        head.fate = FATE_LOST;
        exp_late[3]++;
        put(3, 3, head);
      end
      wait_until(edge_ns - 2_500.0);
      loss_heads(round, edge_ns + loss_center_ns);
      wait_until(edge_ns + 3_000.0);
      loss_judge(round, edge_ns);
    end
  endtask

  // M3: group 6 disabled around the bypass of an inner cell of an open frame;
  // the cell is either discarded or kept in the frame closed by the disable

  int disable_cycles[$];
  bit disable_kept[$];

  task automatic disable_trial(int cycles);
    brx_cell cells[$];
    logic [31:0] value;
    int best = 1000;
    int lane = 0;
    int achieved = 0;
    real done_ns = 0.0;
    real rise_ns = 0.0;
    real start;
    bit kept;
    wait_quiet(8_000.0);
    ahb_sync();

    // the cell goes on the lane whose phase gives the wanted core cycle
    for (int l = 0; l < LANES; l++) begin
      real done = lane_done_near(l, $realtime + 1_800.0);
      for (int k = -1; k <= 1; k++) begin
        real rise = fabric_rise_near(done + cycles * core_period) + k * FABRIC_PERIOD;
        int count = core_edges_to(rise) - core_edges_to(done);
        int miss = (count > cycles) ? count - cycles : cycles - count;
        if (miss < best) begin
          best = miss;
          lane = l;
          achieved = count;
          done_ns = done;
          rise_ns = rise;
        end
      end
    end
    segment(6, 136, cells);
    cells[2].fate = FATE_DROP;
    cells[2].sent = 1;
    put((lane + 1) % LANES, 6, cells[0]);
    place_done(cells[1], lane, 6, done_ns);
    write_at(rise_ns, REG_GROUP_ENABLE, 32'(enabled_mask() & ~(1 << 6)));
    group_enabled[6] = 0;
    close_marker(6);
    wait_sent(cells[1]);
    if (cells[1].done_ns < done_ns - 0.01 || cells[1].done_ns > done_ns + 0.01)
      fail($sformatf("bench: group 6 cell ended at %0.3f ns instead of %0.3f ns", cells[1].done_ns, done_ns));

    start = $realtime;
    do
      reg_read(group_reg(6, GROUP_STATE), value);
    while (value[18] && $realtime - start < 20_000.0);
    if (value[18])
      fail("group 6: scrub still running 20 us after the disable");
    reg_read(group_reg(6, GROUP_DISABLED), value);
    kept = int'(value) == exp_disabled[6];
    if (!kept) begin
      if (int'(value) != exp_disabled[6] + 1)
        fail($sformatf("group 6: GROUP_DISABLED reads %0d after one disable, expected %0d or %0d",
                       value, exp_disabled[6], exp_disabled[6] + 1));
      cells[1].fate = FATE_DROP;
      exp_disabled[6] = int'(value);
    end
    disable_cycles.push_back(achieved);
    disable_kept.push_back(kept);
    set_enable(enabled_mask() | (1 << 6));
  endtask

  // the write is swept from well before the cell to well after, halved down
  // to the cycle where the cell is first kept, then taken through each of
  // the twelve cycles after it
  task automatic disable_sweep();
    int low = -20;
    int high = 20;
    int last;
    for (int i = 0; i < 4; i++) begin
      disable_trial(low);
      last = disable_cycles.size() - 1;
      if (!disable_kept[last])
        break;
      low -= 20;
    end
    low = disable_cycles[last];
    for (int i = 0; i < 4; i++) begin
      disable_trial(high);
      last = disable_cycles.size() - 1;
      if (disable_kept[last])
        break;
      high += 20;
    end
    high = disable_cycles[last];
    for (int i = 0; i < 8 && high - low > 1; i++) begin
      int width = high - low;
      disable_trial((low + high) / 2);
      last = disable_cycles.size() - 1;
      if (disable_kept[last] && disable_cycles[last] < high)
        high = disable_cycles[last];
      else if (!disable_kept[last] && disable_cycles[last] > low)
        low = disable_cycles[last];
      if (high - low >= width)
        break;
    end
    for (int k = -1; k <= 12; k++)
      if (k != 0)
        disable_trial(high + k);
  endtask

  // M2 and P2: the head of group 0 comes from lane 1 just after a read for
  // group 1 there, released by group 1's head on lane 3, and a copy of it
  // (M2) or the next SID (P2) follows on lane 0 or 2, which stand on opposite
  // core edges; kind 0 measures the delays

  int busy_bypass_cycles = 0;
  real busy_lead_ns = 0.0;
  string busy_case[$];
  int busy_follow[$];
  int busy_hold[$];
  bit busy_duplicate[$];

  task automatic busy_trial(int kind, real lead_ns, int cycles);
    brx_cell other[$];
    brx_cell cells[$];
    brx_cell follower;
    logic [31:0] value;
    real start;
    real done_head;
    real done_other;
    real done_follow = 0.0;
    int best = 1000;
    int lane = 0;
    int dup_step;
    int late_step;
    wait_quiet(8_000.0);
    segment(1, 136, other);
    segment(0, 88, cells);
    start = $realtime;
    put(1, 1, other[1]);
    done_head = lane_done_near(1, start + 2_600.0);
    place_done(cells[0], 1, 0, done_head);
    done_other = lane_done_near(3, done_head - lead_ns);
    place_done(other[0], 3, 1, done_other);
    place(other[2], 3, 1, done_other - 52.5 * lane_period[3] - 1.0);
    follower = (kind == 1) ? copy_cell(cells[0]) : cells[1];
    if (kind == 0) begin
      place(follower, 0, 0, done_head + 300.0);
    end else begin
      for (int l = 0; l <= 2; l += 2)
        for (int k = -1; k <= 1; k++) begin
          real done = lane_done_near(l, done_head + cycles * core_period) + k * lane_period[l];
          int count = core_edges_to(done) - core_edges_to(done_head);
          int miss = (count > cycles) ? count - cycles : cycles - count;
          if (miss < best) begin
            best = miss;
            lane = l;
            done_follow = done;
          end
        end
      place_done(follower, lane, 0, done_follow);
      if (kind == 1)
        place(cells[1], 3, 0, done_head + 500.0);
    end
    wait_sent(cells[0]);
    wait_sent(follower);
    wait_sent(cells[1]);
    while (group_opened_ns[0] < start && $realtime - start < 10_000.0)
      #50;
    if (group_opened_ns[0] < start)
      fail($sformatf("group 0: head ended at %0.1f ns and did not reach the stream", done_head));

    if (kind == 0) begin
      real release_ns;
      busy_bypass_cycles = core_edges_to(group_opened_ns[0]) - core_edges_to(done_head);
      wait_sent(other[2]);
      while (cell_word_ns(1, other[1].sid) < 0.0 && $realtime - start < 10_000.0)
        #100;
      release_ns = cell_word_ns(1, other[1].sid) - done_other;
      busy_lead_ns = release_ns - (group_opened_ns[0] - done_head) + 20.0;
      $display("collisions: bypass latency %0d cycles, group 1 read on lane 1 %0.1f ns after its head",
               busy_bypass_cycles, release_ns);
      return;
    end
    busy_case.push_back((kind == 1) ? "M2" : "P2");
    busy_follow.push_back(core_edges_to(follower.done_ns) - core_edges_to(cells[0].done_ns));
    busy_hold.push_back(core_edges_to(group_opened_ns[0]) - core_edges_to(cells[0].done_ns) - busy_bypass_cycles);
    if (kind == 1) begin
      reg_read(group_reg(0, GROUP_DUPLICATES), value);
      dup_step = int'(value) - exp_dup[0];
      reg_read(group_reg(0, GROUP_LATE), value);
      late_step = int'(value) - exp_late[0];
      if (dup_step < 0 || late_step < 0 || dup_step + late_step != 1)
        fail($sformatf("group 0: a copy of SID %0d moved GROUP_DUPLICATES by %0d and GROUP_LATE by %0d",
                       cells[0].sid, dup_step, late_step));
      exp_dup[0] += dup_step;
      exp_late[0] += late_step;
      busy_duplicate.push_back(dup_step == 1);
    end else begin
      busy_duplicate.push_back(0);
    end
  endtask

  task automatic busy_sweep();
    busy_trial(0, 1_200.0, 0);
    for (int k = -3; k <= 8; k++)
      busy_trial(1, busy_lead_ns, k);
    for (int k = -1; k <= 9; k++)
      busy_trial(2, busy_lead_ns, k);
  endtask

  function automatic void collision_report();
    int early = 0;
    int late = 0;
    int p1_near = 0;
    int discarded = 0;
    int duplicates = 0;
    int overtakes = 0;
    int first_kept = 1000;
    int missing = 0;
    bit kept[13] = '{default: 0};
    string text;

    // heads against the midpoint of the last delivered and the first late one
    foreach (loss_offset_ns[i]) begin
      real offset = loss_offset_ns[i] - loss_center_ns;
      text = $sformatf("collisions: %s round %0d group %0d lane %0d, head %0.1f cycles from the loss step, ", loss_case[i],
                       loss_round[i], loss_group[i], loss_lane[i], offset / core_period);
      if (loss_late[i])
        text = {text, "late"};
      else
        text = {text, "delivered"};
      if (loss_next_sid[i] >= 0 && !loss_late[i])
        text = {text, $sformatf(", the cell behind it %0.1f cycles later", (cell_word_ns(loss_group[i], loss_next_sid[i])
                - cell_word_ns(loss_group[i], loss_sid[i])) / core_period)};
      $display("%s", text);
      if (loss_case[i] == "M1" && !loss_late[i] && offset > -170.0)
        early++;
      if (loss_case[i] == "M1" && loss_late[i] && offset < 170.0)
        late++;
      if (loss_case[i] == "P1" && offset > -170.0 && offset < 170.0)
        p1_near++;
    end
    if (early == 0 || late == 0)
      fail($sformatf("M1 sweep: %0d heads delivered and %0d late within 16 cycles of the loss step", early, late));
    if (p1_near == 0)
      fail("P1 sweep: no head within 16 cycles of the loss step");

    // disable writes against the first one that kept the cell
    foreach (disable_cycles[i])
      if (disable_kept[i] && disable_cycles[i] < first_kept)
        first_kept = disable_cycles[i];
    foreach (disable_cycles[i]) begin
      int offset = disable_cycles[i] - first_kept;
      text = $sformatf("collisions: M3 disable write %0d cycles after the first one that kept the cell, ", offset);
      if (disable_kept[i]) begin
        text = {text, "kept in the closed frame"};
        if (offset >= 0 && offset <= 12)
          kept[offset] = 1;
      end else begin
        text = {text, "discarded"};
        discarded++;
      end
      $display("%s", text);
    end
    foreach (kept[c])
      if (!kept[c])
        missing++;
    if (discarded == 0 || missing != 0)
      fail($sformatf("M3 sweep: %0d writes discarded the cell, %0d of the 13 cycles from the first kept one not reached",
                     discarded, missing));

    // followers of a head that waited for its lane
    foreach (busy_follow[i]) begin
      text = $sformatf("collisions: %s follower %0d cycles after the head, head held %0d cycles", busy_case[i],
                       busy_follow[i], busy_hold[i]);
      if (busy_case[i] == "M2" && busy_duplicate[i])
        text = {text, ", copy counted as a duplicate"};
      else if (busy_case[i] == "M2")
        text = {text, ", copy counted as late"};
      $display("%s", text);
      if (busy_case[i] == "M2" && busy_duplicate[i] && busy_hold[i] >= 2)
        duplicates++;
      if (busy_case[i] == "P2" && busy_hold[i] >= 2 && busy_follow[i] > 0 && busy_follow[i] <= busy_hold[i])
        overtakes++;
    end
    if (duplicates == 0)
      fail("M2 sweep: no copy counted as a duplicate while the head waited for its lane");
    if (overtakes == 0)
      fail("P2 sweep: no next SID arrived while the head waited for its lane");
  endfunction

  task automatic test_collisions();
    start_test(20.0, 20.004, 20.0, 19.996);
    for (int g = 0; g < 7; g++)
      for (int l = 0; l < LANES; l++)
        map_pair(l, g, g);
    apply_pairs();
    reg_write(REG_TIMEOUT, 8);
    set_enable('h7F);
    prime('h7F);
    loss_calibration_setup();
    fork
      loss_rounds();
      begin
        disable_sweep();
        busy_sweep();
      end
    join
    for (int g = 0; g < 7; g++)
      send_frame(g, 20);
    drain();
    check_all('h7F);
    collision_report();
  endtask

  task automatic lane_edge(int lane);
    case (lane)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  task automatic lane_negedge(int lane);
    case (lane)
      0: @(negedge lane_clk[0]);
      1: @(negedge lane_clk[1]);
      2: @(negedge lane_clk[2]);
      default: @(negedge lane_clk[3]);
    endcase
  endtask

  // sweep of counters, loss timing, buffer levels and reset corners

  localparam int SWEEP_TIMEOUT = 10;
  localparam int SWEEP_SLOW_TIMEOUT = 1000;
  localparam real UNIT_NS = 64_000.0;

  real sweep_release_ns = 0.0;
  int sweep_bytes[LANES] = '{0, 0, 0, 0};
  brx_cell sweep_errors[LANES][$];
  brx_cell sweep_head[GROUPS];
  int sweep_frame[GROUPS];

  always @(posedge core_rst_n) sweep_release_ns = $realtime;
  always @(posedge lane_clk[0]) if (lane_valid[0]) sweep_bytes[0]++;
  always @(posedge lane_clk[1]) if (lane_valid[1]) sweep_bytes[1]++;
  always @(posedge lane_clk[2]) if (lane_valid[2]) sweep_bytes[2]++;
  always @(posedge lane_clk[3]) if (lane_valid[3]) sweep_bytes[3]++;

  function automatic int sweep_dup(int group);
    return 1 + group % 4;
  endfunction

  function automatic int sweep_late(int group);
    return 1 + (group + 1) % 4;
  endfunction

  function automatic int sweep_beyond_cells(int group);
    return 1 + (group + 2) % 4;
  endfunction

  function automatic int sweep_disabled(int group);
    return 1 + (group + 3) % 4;
  endfunction

  // time_us counts from the core reset release
  function automatic int sweep_us_at(real at_ns);
    return int'($floor((at_ns - sweep_release_ns) / 1000.0));
  endfunction

  function automatic real sweep_us_ns(int us);
    return sweep_release_ns + 1000.0 * us;
  endfunction

  // ahead of the queued pair error cells, behind other cells
  function automatic void sweep_put(brx_cell entry, int group, int index);
    int k = index % group_pairs_lane[group].size();
    int lane = group_pairs_lane[group][k];
    int at = lane_queue[lane].size();
    foreach (lane_queue[lane][i])
      if (at == lane_queue[lane].size() && (lane_queue[lane][i].parity_byte >= 0 || lane_queue[lane][i].hec_error != 0))
        at = i;
    place(entry, lane, group_pairs_pair[group][k], $realtime);
    void'(lane_queue[lane].pop_back());
    lane_queue[lane].insert(at, entry);
  endfunction

  // pair error cells, fed one at a time

  function automatic void sweep_error_plan();
    for (int l = 0; l < LANES; l++) begin
      int hec_left[PAIRS];
      int parity_left[PAIRS];
      bit any;
      for (int p = 0; p < n_pairs; p++) begin
        hec_left[p] = 1 + (p + 3 * l) % n_pairs;
        parity_left[p] = 1 + (p + 3 * l) % 7;
      end
      do begin
        any = 0;
        for (int p = 0; p < n_pairs; p++) begin
          if (hec_left[p] > 0) begin
            brx_cell entry = loose_cell($urandom_range(4095), 99, 0);
            inject_hec_error(entry, (hec_left[p] % 2 == 0) ? 2 : 4);
            entry.pair = p;
            sweep_errors[l].push_back(entry);
            hec_left[p]--;
            any = 1;
          end
          if (parity_left[p] > 0) begin
            brx_cell entry = loose_cell($urandom_range(4095), 99, 0);
            entry.parity_byte = $urandom_range(CELL_BYTES - 1);
            entry.pair = p;
            sweep_errors[l].push_back(entry);
            parity_left[p]--;
            any = 1;
          end
        end
      end while (any);
    end
  endfunction

  function automatic bit sweep_errors_left();
    for (int l = 0; l < LANES; l++)
      if (sweep_errors[l].size() != 0)
        return 1;
    return 0;
  endfunction

  task automatic sweep_feed();
    while (sweep_errors_left()) begin
      for (int l = 0; l < LANES; l++)
        if (sweep_errors[l].size() != 0 && lane_queue[l].size() == 0) begin
          brx_cell entry = sweep_errors[l].pop_front();
          place(entry, l, entry.pair, $realtime);
        end
      #250;
    end
  endtask

  // missing heads behind stored cells
  // a stored cell's time is taken as the last microsecond of its 64 us unit,
  // so the loss of the head before it is due TIMEOUT after that microsecond
  task automatic sweep_gap(int phase);
    brx_cell cells[$];
    brx_cell timed[GROUPS][$];
    real offset;
    real rule_ns;
    int unit;
    offset = ($realtime - sweep_release_ns) - UNIT_NS * $floor(($realtime - sweep_release_ns) / UNIT_NS);
    if (offset > 50_000.0)
      #(UNIT_NS - offset + 2_000.0);
    unit = int'($floor(($realtime - sweep_release_ns) / UNIT_NS));
    for (int g = 0; g < GROUPS; g++) begin
      int copies = (phase == 1) ? sweep_dup(g) : 0;
      cells.delete();
      segment(g, (phase == 0) ? 116 : 60, cells);
      for (int i = 0; i < cells.size() - 1; i++) begin
        cells[i].fate = FATE_LOST;
        cells[i].sent = 1;
      end
      sweep_head[g] = cells[cells.size() - 1];
      timed[g].push_back(sweep_head[g]);
      sweep_put(sweep_head[g], g, g);
      for (int c = 0; c < copies; c++) begin
        brx_cell copy = copy_cell(sweep_head[g]);
        timed[g].push_back(copy);
        sweep_put(copy, g, g + c + 1);
        exp_dup[g]++;
      end
    end
    for (int g = 0; g < GROUPS; g++)
      foreach (timed[g][i])
        wait_sent(timed[g][i]);
    rule_ns = sweep_us_ns(64 * unit + 63 + SWEEP_TIMEOUT);
    for (int g = 0; g < GROUPS; g++)
      foreach (timed[g][i])
        if (timed[g][i].done_ns + 500.0 > sweep_release_ns + UNIT_NS * (unit + 1) || timed[g][i].done_ns > rule_ns - 2_000.0)
          fail($sformatf("bench: group %0d cell of SID %0d ended at %0.1f ns, after unit %0d", g, timed[g][i].sid,
                         timed[g][i].done_ns, unit));
    while ($realtime < rule_ns + 3_000.0)
      #500;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_rx[g].size() <= sweep_frame[g]) begin
        fail($sformatf("group %0d: no frame %0.1f us after the loss before SID %0d was due", g,
                       ($realtime - rule_ns) / 1000.0, sweep_head[g].sid));
        continue;
      end
      if (group_rx[g][sweep_frame[g]].first_ns < rule_ns || group_rx[g][sweep_frame[g]].first_ns > rule_ns + 3_000.0)
        fail($sformatf("group %0d: SID %0d stored in unit %0d left at %0.1f ns, the loss before it is due at %0.1f ns",
                       g, sweep_head[g].sid, unit, group_rx[g][sweep_frame[g]].first_ns, rule_ns));
      sweep_frame[g]++;
    end
    $display("sweep: gap %0d, cells stored in unit %0d, losses due at %0.1f ns", phase, unit, rule_ns);
  endtask

  // beyond-window gaps
  // the first beyond-window cell stays the reference when nearer cells are
  // stored after it, and a stored cell in the middle of the run of losses
  // is delivered
  task automatic sweep_beyond();
    brx_cell run[GROUPS][$];
    brx_cell first[GROUPS];
    brx_cell follow[GROUPS][$];
    real start;
    real limit;
    for (int g = 0; g < GROUPS; g++) begin
      segment(g, 60, run[g]);
      segment(g, 63 * 48 - 13, run[g]);
      segment(g, (64 + g) * 48 - 11, run[g]);
      if (run[g].size() != 129 + g)
        fail($sformatf("bench: beyond run of group %0d has %0d cells", g, run[g].size()));
      foreach (run[g][i])
        if (i != 1 && i != 64) begin
          run[g][i].fate = FATE_LOST;
          run[g][i].sent = 1;
        end
      first[g] = copy_cell(run[g][run[g].size() - 1]);
      follow[g].push_back(run[g][1]);
      follow[g].push_back(run[g][64]);
      for (int c = 1; c < sweep_beyond_cells(g); c++)
        follow[g].push_back(copy_cell(first[g]));
      exp_beyond[g] += sweep_beyond_cells(g);
    end
    start = $realtime;
    for (int k = 0; k < GROUPS + 2; k++) begin
      if ($realtime < start + 1_500.0 * k)
        #(start + 1_500.0 * k - $realtime);
      if (k < GROUPS)
        sweep_put(first[k], k, k);
      if (k >= 2) begin
        wait_sent(first[k - 2]);
        foreach (follow[k - 2][i])
          sweep_put(follow[k - 2][i], k - 2, k - 1 + i);
      end
    end
    for (int g = 0; g < GROUPS; g++)
      foreach (follow[g][i])
        wait_sent(follow[g][i]);
    limit = $realtime + 100_000.0;
    for (int g = 0; g < GROUPS; g++)
      while (group_rx[g].size() < sweep_frame[g] + 2 && $realtime < limit)
        #500;
    for (int g = 0; g < GROUPS; g++) begin
      real low = sweep_us_ns(sweep_us_at(first[g].done_ns) + SWEEP_TIMEOUT);
      real high = sweep_us_ns(sweep_us_at(first[g].done_ns + 500.0) + SWEEP_TIMEOUT) + 3_000.0;
      foreach (follow[g][i])
        if (follow[g][i].done_ns > low - 500.0)
          fail($sformatf("bench: group %0d cell of SID %0d ended at %0.1f ns, too near the loss due at %0.1f ns", g,
                         follow[g][i].sid, follow[g][i].done_ns, low));
      if (group_rx[g].size() < sweep_frame[g] + 2) begin
        fail($sformatf("group %0d: %0d frames after the beyond-window cell at %0.1f ns, expected %0d", g,
                       group_rx[g].size(), first[g].done_ns, sweep_frame[g] + 2));
        continue;
      end
      if (group_rx[g][sweep_frame[g]].first_ns < low || group_rx[g][sweep_frame[g]].first_ns > high)
        fail($sformatf("group %0d: SID %0d left at %0.1f ns, the loss before it is due from %0.1f to %0.1f ns (beyond-window cell at %0.1f ns)",
                       g, run[g][1].sid, group_rx[g][sweep_frame[g]].first_ns, low, high, first[g].done_ns));
      sweep_frame[g] += 2;
    end
  endtask

  // frames, OAM cells, CRC and length errors on every group
  task automatic sweep_frames();
    brx_cell cells[$];
    for (int g = 0; g < GROUPS; g++) begin
      cells.delete();
      segment(g, 48 * (1 + g % 4) - 8 - g % 5, cells, -1, 0, g < 2);
      if (g == 4 || g == 5)
        cells.push_back(oam_cell(g, 4 + g % 2));
      segment(g, 1 + 2 * g, cells, (g == 2 || g == 3) ? 45 : -1);

      // cells go out in twos on one pair, the second with a header error that the lane corrects
      foreach (cells[i]) begin
        int k = (g + i / 2) % group_pairs_lane[g].size();
        if (i % 2 == 1)
          inject_hec_error(cells[i], (i % 4 == 1) ? 1 : 3);
        place(cells[i], group_pairs_lane[g][k], group_pairs_pair[g][k], $realtime);
      end
    end

    // short and long cells on every lane
    for (int l = 0; l < LANES; l++) begin
      brx_cell entry = loose_cell($urandom_range(4095), 99, 0);
      entry.truncate = 20 + 7 * l;
      place(entry, l, 0, $realtime);
      cells.delete();
      segment(4 * l, 60, cells);
      cells[0].stray = 1 + 2 * l;
      place(cells[0], l, 0, $realtime);
      place(cells[1], l, 0, $realtime);
    end
  endtask

  // disable with open frames, arrivals while disabled, enable again
  task automatic sweep_disable();
    brx_cell cells[$];
    brx_cell opened[GROUPS];
    brx_cell arrivals[$];
    logic [31:0] value;
    bit scrubbing;
    real start;
    for (int g = 0; g < GROUPS; g++) begin
      cells.delete();
      segment(g, 60, cells);
      cells[1].fate = FATE_DROP;
      cells[1].sent = 1;
      opened[g] = cells[0];
      sweep_put(cells[0], g, g);
    end
    for (int g = 0; g < GROUPS; g++)
      wait_sent(opened[g]);
    wait_us(1.5);
    for (int g = 0; g < GROUPS; g++)
      close_marker(g);
    set_enable(0);
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < sweep_disabled(g); i++) begin
        arrivals.push_back(loose_cell($urandom_range(4095), 32 + g, 0));
        sweep_put(arrivals[arrivals.size() - 1], g, g + i);
        exp_disabled[g]++;
      end
    foreach (arrivals[i])
      wait_sent(arrivals[i]);
    wait_us(1.0);
    start = $realtime;
    do begin
      scrubbing = 0;
      for (int g = 0; g < GROUPS; g++) begin
        reg_read(group_reg(g, GROUP_STATE), value);
        if (value[18])
          scrubbing = 1;
      end
    end while (scrubbing && $realtime - start < 50_000.0);
    if (scrubbing)
      fail("groups still scrubbing 50 us after the disable");
    set_enable('hFFFF);
    expect_reg(REG_GROUP_ENABLE, 'hFFFF, "GROUP_ENABLE after the scrub");
    for (int g = 0; g < GROUPS; g++) begin
      cells.delete();
      segment(g, 20 + g, cells);
      sweep_put(cells[0], g, g + 1);
    end
  endtask

  // elastic buffers filled with the core clock held
  // every lane writes exactly the 256 words of its buffer, and later 257 with
  // the core clock released just after the 257th byte, when the overflow
  // must drop the cell in progress. A truncated cell of 44 bytes ahead of
  // four whole cells makes up the count. In the overflow a cell cut after 52
  // bytes fills the buffer, so the flag of the lost start-of-cell byte comes
  // on the word that the parser would count as the cut cell's 53rd byte, and
  // both cells are one framing error. Lane 1 starts from pointers reset
  // to zero, so that its two stops meet known read pointers (106 and 468
  // words read) rather than wherever the traffic left them.
  task automatic sweep_stop(bit overfill);
    brx_cell cells[LANES][$];
    brx_cell victim[LANES];
    int start[LANES];
    int least;
    int most;
    wait_lanes();
    wait_us(3.0);
    for (int l = 0; l < LANES; l++) begin
      brx_cell entry = loose_cell($urandom_range(4095), 99, 0);
      entry.truncate = overfill ? 45 : 44;
      cells[l].push_back(entry);
      segment(4 * l, overfill ? 3 * 48 - 10 : 4 * 48 - 10, cells[l]);
      if (overfill) begin
        entry = loose_cell($urandom_range(4095), 99, 0);
        entry.truncate = 52;
        cells[l].push_back(entry);
        victim[l] = copy_cell(cells[l][1]);
        cells[l].push_back(victim[l]);
        segment(4 * l, 20, cells[l]);
      end
    end
    @(negedge core_clk);
    force core_clk = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      start[l] = sweep_bytes[l];
      foreach (cells[l][i])
        place(cells[l][i], l, 0, $realtime);
    end
    if (!overfill) begin
      wait_lanes();
      #100;
    end else begin
      do begin
        #1;
        least = 1000;
        for (int l = 0; l < LANES; l++)
          if (sweep_bytes[l] - start[l] < least)
            least = sweep_bytes[l] - start[l];
      end while (least < 257);
      #2;
    end
    least = 1000;
    most = 0;
    for (int l = 0; l < LANES; l++) begin
      if (sweep_bytes[l] - start[l] < least)
        least = sweep_bytes[l] - start[l];
      if (sweep_bytes[l] - start[l] > most)
        most = sweep_bytes[l] - start[l];
    end
    release core_clk;
    if (overfill ? (least < 257 || most > 259) : (least != 256 || most != 256))
      fail($sformatf("bench: %0d to %0d bytes sent while the core clock was held", least, most));
    $display("sweep: core clock held at %0.1f ns for %0d to %0d bytes", $realtime, least, most);
    if (overfill)
      for (int l = 0; l < LANES; l++) begin
        wait_sent(victim[l]);
        exp_stored[l]--;
        exp_pair_cells[l][0]--;
      end
    wait_lanes();
    wait_us(3.0);
  endtask

  task automatic sweep_buffer();
    brx_cell cells[$];
    wait_lanes();
    wait_us(3.0);

    // two cells before each stop set the read pointer of lane 1
    lane_rst_n[1] = 0;
    repeat (4)
      lane_edge(1);
    #3;
    lane_rst_n[1] = 1;
    repeat (4)
      lane_edge(1);
    segment(4, 60, cells);
    foreach (cells[i])
      place(cells[i], 1, 0, $realtime);
    sweep_stop(0);
    cells.delete();
    segment(4, 60, cells);
    foreach (cells[i])
      place(cells[i], 1, 0, $realtime);
    sweep_stop(1);
  endtask

  // a lane read cut by a short fabric reset, then at once a read or a write
  // of another lane's register
  task automatic sweep_fabric();
    logic [31:0] value;
    logic [31:0] unused;
    int resp;
    int read_resp;
    for (int l = 0; l < LANES; l++) begin
      reg_write(lane_reg(l, PAGE_LIMIT0), 40 + l);
      reg_write(lane_reg(l, PAGE_LIMIT1), 80 + l);
    end
    ahb_sync();
    for (int k = 0; k < 8; k++) begin
      int lane = k % LANES;
      int other = (k + 1) % LANES;
      fork
        ahb_transfer(lane_reg(lane, PAGE_LIMIT0), 1'b0, 3'b010, 32'h0, unused, read_resp);
        begin
          wait_address_phase();
          repeat (k)
            @(posedge fabric_clk);
          fabric_pulse(1);
        end
      join
      if (k % 2 == 0) begin
        ahb_transfer(lane_reg(other, PAGE_LIMIT1), 1'b0, 3'b010, 32'h0, value, resp);
        if (resp != RESP_OKAY || value != page_limit[other][1])
          fail($sformatf("fabric reset %0d cycles into a lane read: the next read answered %0d with %0d, PAGE_LIMIT1 of lane %0d is %0d",
                         k, resp, value, other, page_limit[other][1]));
      end else begin
        ahb_transfer(lane_reg(other, PAGE_LIMIT1), 1'b1, 3'b010, 32'(120 + k), unused, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("fabric reset %0d cycles into a lane read: the next write answered %0d", k, resp));
        else
          page_limit[other][1] = 120 + k;
        expect_reg(lane_reg(other, PAGE_LIMIT1), page_limit[other][1],
                   $sformatf("fabric reset %0d cycles into a lane read: PAGE_LIMIT1 of lane %0d written next", k, other));
        ahb_sync();
      end
    end
  endtask

  // core reset while groups 0 and 1 step over a long run of losses, with a
  // cell on each lane whose start of cell comes 1 to 4 lane edges after the
  // release. Bytes are taken from the third edge.
  task automatic sweep_core_reset(int trial);
    brx_cell cells[LANES];
    int sid[2];
    int edge_count[LANES];
    real end_ns;
    real release_ns;
    for (int l = 0; l < LANES; l++)
      reg_write(pair_reg(l, 1, 0), 32'(1 | ((l / 2) << 4)));
    reg_write(REG_TIMEOUT, 1);
    reg_write(REG_GROUP_ENABLE, 3);
    ahb_sync();
    for (int m = 0; m < 2; m++) begin
      sid[m] = $urandom_range(4095);
      cells[2 * m] = loose_cell(sid[m], 32 + m, 0);
      cells[2 * m + 1] = loose_cell((sid[m] + 1500) % 4096, 32 + m, 0);
      place(cells[2 * m], 2 * m, 1, $realtime);
      place(cells[2 * m + 1], 2 * m + 1, 1, $realtime + 600.0);
    end
    end_ns = 0.0;
    for (int l = 0; l < LANES; l++) begin
      wait_sent(cells[l]);
      if (cells[l].done_ns > end_ns)
        end_ns = cells[l].done_ns;
    end
    wait_until(end_ns + 2_000.0 + 410.0 * trial + 3.0 * trial);
    core_rst_n = 0;
    #45;
    core_rst_n = 1;
    release_ns = $realtime;
    for (int l = 0; l < LANES; l++) begin
      real period = lane_period[l];
      real rise = lane_fall_ns[l] + period / 2.0;
      while (rise <= release_ns)
        rise += period;
      edge_count[l] = 1 + (trial + l) % 4;
      rise += (edge_count[l] - 1) * period;
      cells[l] = loose_cell($urandom_range(4095), 99, 0);
      place(cells[l], l, 0, rise - period / 2.0 - 1.0);
    end
    for (int l = 0; l < LANES; l++)
      wait_sent(cells[l]);
    wait_us(2.0);
    for (int m = 0; m < 2; m++) begin
      expect_reg(group_reg(m, GROUP_DELIVERED), 0, $sformatf("reset %0d: group %0d GROUP_DELIVERED", trial, m));
      expect_reg(group_reg(m, GROUP_LOST), 0, $sformatf("reset %0d: group %0d GROUP_LOST", trial, m));
      expect_reg(group_reg(m, GROUP_BEYOND), 0, $sformatf("reset %0d: group %0d GROUP_BEYOND", trial, m));
    end
    for (int l = 0; l < LANES; l++) begin
      expect_reg(lane_reg(l, CNT_UNKNOWN_PAIR), edge_count[l] >= 3,
                 $sformatf("reset %0d: lane %0d CNT_UNKNOWN_PAIR, start of cell on edge %0d after the release", trial, l,
                           edge_count[l]));
      expect_reg(lane_reg(l, CNT_FRAMING), 0,
                 $sformatf("reset %0d: lane %0d CNT_FRAMING, start of cell on edge %0d after the release", trial, l,
                           edge_count[l]));
    end
    ahb_sync();
  endtask

  // Core reset amid deliveries of one-cell frames, group 0 from lanes 0 and
  // 1 and group 1 from lanes 2 and 3, so that the delivered, frame and error
  // counts of both banks have events pending. Each trial moves the reset one
  // core cycle later against the burst, over more than one cell time,
  // because a count is pending for only a few cycles after its event.
  localparam int BURST_TRIALS = 12;

  task automatic sweep_burst_reset(int trial);
    brx_cell cells[2][$];
    int sid;
    real start;
    for (int l = 0; l < LANES; l++)
      reg_write(pair_reg(l, 1, 0), 32'(1 | ((l / 2) << 4)));
    reg_write(REG_GROUP_ENABLE, 3);
    ahb_sync();

    // one cell to set E(g), then a backlog behind a held head
    for (int m = 0; m < 2; m++) begin
      sid = $urandom_range(4095);
      for (int i = 0; i < 8; i++)
        cells[m].push_back(loose_cell((sid + i) % 4096, 32 + m, 1));
      place(cells[m][0], 2 * m, 1, $realtime);
    end
    for (int m = 0; m < 2; m++)
      wait_sent(cells[m][0]);
    wait_us(0.5);
    for (int m = 0; m < 2; m++)
      for (int i = 2; i < 8; i++)
        place(cells[m][i], 2 * m + i % 2, 1, $realtime);
    for (int m = 0; m < 2; m++)
      for (int i = 2; i < 8; i++)
        wait_sent(cells[m][i]);
    wait_us(1.0);
    for (int m = 0; m < 2; m++)
      expect_reg(group_reg(m, GROUP_DELIVERED), 1,
                 $sformatf("burst reset %0d: group %0d GROUP_DELIVERED, one cell since the last core reset", trial, m));
    ahb_sync();

    // release both heads and reset inside the burst
    for (int m = 0; m < 2; m++)
      place(cells[m][1], 2 * m, 1, $realtime);
    start = $realtime;
    do
      @(posedge core_clk);
    while (!frame_tvalid[0] && $realtime - start < 3000.0);
    if (!frame_tvalid[0])
      fail($sformatf("burst reset %0d: no burst on stream 0", trial));
    repeat (12 + trial)
      @(posedge core_clk);
    #2;
    core_rst_n = 0;
    #45;
    core_rst_n = 1;
    wait_us(1.0);
    for (int m = 0; m < 2; m++) begin
      expect_reg(group_reg(m, GROUP_DELIVERED), 0, $sformatf("burst reset %0d: group %0d GROUP_DELIVERED", trial, m));
      for (int k = ENGINE_FRAMES; k <= ENGINE_OAM_CELLS; k++)
        expect_reg(engine_reg(m, k), 0, $sformatf("burst reset %0d: engine %0d register %0d", trial, m, k));
    end
    ahb_sync();
  endtask

  function automatic void sweep_check_distinct();
    for (int g = 0; g < GROUPS; g++) begin
      int values[6];
      values[0] = count_fate(g, FATE_DELIVER);
      values[1] = count_fate(g, FATE_LOST);
      values[2] = exp_dup[g];
      values[3] = exp_late[g];
      values[4] = exp_beyond[g];
      values[5] = exp_disabled[g];
      for (int i = 0; i < 6; i++) begin
        if (values[i] == 0)
          fail($sformatf("bench: group %0d counter %0d expects zero", g, i + 1));
        for (int j = 0; j < i; j++)
          if (values[i] == values[j])
            fail($sformatf("bench: group %0d counters %0d and %0d both expect %0d", g, j + 1, i + 1, values[i]));
      end
    end
  endfunction

  task automatic test_sweep();
    start_test(19.996, 20.004, 20.002, 19.998);
    discover_pairs();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < n_pairs; p++) begin
        map_pair(l, p, (p + 4 * l) % GROUPS);
        pair_used[l][p] = 1;
      end
    apply_pairs();
    reg_write(REG_TIMEOUT, SWEEP_TIMEOUT);
    set_enable('hFFFF);
    prime('hFFFF);
    sweep_error_plan();
    fork
      sweep_feed();
    join_none
    $display("sweep: setup done at %0.1f us", $realtime / 1000.0);

    // loss timing on every group
    for (int g = 0; g < GROUPS; g++)
      sweep_frame[g] = group_rx[g].size();
    sweep_gap(0);
    sweep_gap(1);
    sweep_beyond();
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < sweep_late(g); i++) begin
        sweep_put(copy_cell(sweep_head[g]), g, g + i);
        exp_late[g]++;
      end
    reg_write(REG_TIMEOUT, SWEEP_SLOW_TIMEOUT);
    ahb_sync();
    $display("sweep: loss timing done at %0.1f us", $realtime / 1000.0);

    // frames, corrected headers and framing errors on every group and lane,
    // while the pair errors go on
    sweep_frames();
    wait_groups('hFFFF, 100.0);
    sweep_disable();
    wait_groups('hFFFF, 100.0);

    // counters that the buffer cases leave alone are read while the pair
    // errors and the buffer cases run
    check_groups('hEEEE);
    while (sweep_errors_left())
      #1000;
    wait_lanes();
    $display("sweep: frames done at %0.1f us", $realtime / 1000.0);
    for (int l = 0; l < LANES; l++)
      for (int p = 1; p < n_pairs; p++) begin
        expect_reg(pair_reg(l, p, 1), exp_pair_cells[l][p], $sformatf("lane %0d PAIR_CELLS %0d", l, p));
        expect_reg(pair_reg(l, p, 2), exp_pair_hec[l][p], $sformatf("lane %0d PAIR_HEC_ERRORS %0d", l, p));
        expect_reg(pair_reg(l, p, 3), exp_pair_parity[l][p], $sformatf("lane %0d PAIR_PARITY_ERRORS %0d", l, p));
        pair_used[l][p] = 0;
      end
    sweep_buffer();
    $display("sweep: buffer levels done at %0.1f us", $realtime / 1000.0);
    drain(100.0);
    sweep_check_distinct();
    void'(check_frames(1));
    expect_reg(REG_GROUP_ENABLE, enabled_mask(), "GROUP_ENABLE");
    expect_reg(REG_TIMEOUT, timeout_us, "TIMEOUT");
    check_engines();
    check_groups('h1111);
    check_lanes();
    ahb_sync();
    $display("sweep: counters checked at %0.1f us", $realtime / 1000.0);

    // reset corners
    sweep_fabric();
    lane_model_frozen = 1;
    core_rst_n = 0;
    #45;
    core_rst_n = 1;
    wait_us(1.0);
    for (int trial = 0; trial < 4; trial++)
      sweep_core_reset(trial);
    for (int trial = 0; trial < BURST_TRIALS; trial++)
      sweep_burst_reset(trial);
    for (int g = 0; g < GROUPS; g++)
      for (int k = 1; k < 7; k++)
        expect_reg(group_reg(g, k), 0, $sformatf("group %0d register %0d after the last core reset", g, k));
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 5; k++)
        expect_reg(engine_reg(m, k), 0, $sformatf("engine %0d register %0d after the last core reset", m, k));
    ahb_sync();
    $display("sweep: resets done at %0.1f us", $realtime / 1000.0);
  endtask

  // differential delay: one group at 25 Mb/s on a pair of lane 0 and a pair
  // of lane 2, whose cells arrive late by a fixed delay

  localparam int DELAY_GROUP = 6;
  localparam int EARLY_LANE = 0;
  localparam int EARLY_PAIR = 1;
  localparam int LATE_LANE = 2;
  localparam int LATE_PAIR = 5;
  localparam int DELAY_TICKS = 44;

  // One cell leaves on each pair at the same time, two cells per 33.92 us
  // (25 Mb/s), so each head's reference cell arrives a whole delay before it.
  localparam real DELAY_TICK_NS = 2.0 * 53.0 * 8.0 * 1000.0 / 25.0;

  // every frame has an even number of cells and starts on the late pair, and
  // every cell starts with its SID tag
  function automatic void delay_frames(inout brx_cell cells[$]);
    while (cells.size() < 2 * DELAY_TICKS) begin
      int count = 2 * $urandom_range(3, 1);
      segment(DELAY_GROUP, 48 * (count - 1) + $urandom_range(40, 2), cells);
    end
  endfunction

  function automatic int delay_sent(ref brx_cell cells[$], input int lane);
    int count = 0;
    foreach (cells[i])
      if (cells[i].lane == lane && cells[i].sent)
        count++;
    return count;
  endfunction

  task automatic delay_phase(real delay_us);
    brx_cell cells[$];
    logic [31:0] value;
    string name = $sformatf("diffdelay_%0d", int'(delay_us));
    int engine = DELAY_GROUP % 2;
    int held;
    int span;
    int delivered = 0;
    int lost = 0;
    int first_frame = group_rx[DELAY_GROUP].size();
    int frames = 0;
    int flagged = 0;
    real start_ns;
    real sample_us;
    real wait_max = 0.0;
    real loss_min = 1.0e9;
    real loss_max = 0.0;
    bit lose = delay_us > real'(timeout_us);

    // a delay less than one 64 us unit above TIMEOUT can go either way
    if (lose && delay_us < real'(timeout_us) + 66.0)
      fail($sformatf("bench: a delay of %0.0f us is inside the loss timer's unit", delay_us));

    reg_write(engine_reg(engine, ENGINE_MAX_DELAY), 0);
    ahb_sync();

    // schedule
    delay_frames(cells);
    start_ns = $realtime + 2000.0;
    foreach (cells[i]) begin
      real tick_ns = start_ns + real'(i / 2) * DELAY_TICK_NS;
      if (i % 2 == 0) begin
        place(cells[i], LATE_LANE, LATE_PAIR, tick_ns + delay_us * 1000.0);
        if (lose) begin
          cells[i].fate = FATE_LOST;
          exp_late[DELAY_GROUP]++;
        end
      end else begin
        place(cells[i], EARLY_LANE, EARLY_PAIR, tick_ns);
      end
    end

    // window at its fullest, before the first late cell or the first loss
    sample_us = ((delay_us < real'(timeout_us)) ? delay_us : real'(timeout_us)) - 8.0;
    wait_until(start_ns + sample_us * 1000.0);
    held = delay_sent(cells, EARLY_LANE);
    span = (cells[2 * held - 1].sid - cells[0].sid + 4096) % 4096;
    reg_read(lane_reg(EARLY_LANE, engine == 0 ? PAGES_HELD0 : PAGES_HELD1), value);
    if (int'(value) != held)
      fail($sformatf("%s: lane %0d holds %0d pages with %0d cells waiting", name, EARLY_LANE, value, held));
    reg_read(group_reg(DELAY_GROUP, GROUP_STATE), value);
    if (!value[17] || int'(value[11:0]) != cells[0].sid)
      fail($sformatf("%s: GROUP_STATE %08x, expected cells waiting for SID %0d", name, value, cells[0].sid));

    // all sent, then every frame out
    wait_sent(cells[cells.size() - 2]);
    wait_sent(cells[cells.size() - 1]);
    wait_us(5.0);
    wait_groups(1 << DELAY_GROUP, 100.0);

    // each cell's wait, from its last byte at the lane to its first word out
    foreach (cells[i]) begin
      real word_ns = cell_word_ns(DELAY_GROUP, cells[i].sid);
      real waited = (word_ns - cells[i].done_ns) / 1000.0;
      if (cells[i].fate == FATE_LOST) begin
        lost++;
        if (word_ns >= 0.0)
          fail($sformatf("%s: SID %0d was declared lost but reached the stream", name, cells[i].sid));
        continue;
      end
      if (word_ns < 0.0) begin
        fail($sformatf("%s: SID %0d not found on the stream", name, cells[i].sid));
        continue;
      end
      delivered++;
      if (waited > wait_max)
        wait_max = waited;
      if (i % 2 == 0)
        continue;
      if (lose) begin
        if (waited < loss_min)
          loss_min = waited;
        if (waited > loss_max)
          loss_max = waited;
        if (waited < real'(timeout_us) - 1.0 || waited > real'(timeout_us) + 65.0)
          fail($sformatf("%s: SID %0d left %0.1f us after it arrived, the SID before it declared lost outside %0d to %0d us",
                         name, cells[i].sid, waited, timeout_us, timeout_us + 64));
      end else if (waited < delay_us - 1.0 || waited > delay_us + 3.0) begin
        fail($sformatf("%s: SID %0d left %0.1f us after it arrived, expected about %0.0f us behind its head",
                       name, cells[i].sid, waited, delay_us));
      end
    end
    for (int f = first_frame; f < group_rx[DELAY_GROUP].size(); f++) begin
      frames++;
      if (group_rx[DELAY_GROUP][f].tuser == 3'b111)
        flagged++;
    end
    reg_read(engine_reg(engine, ENGINE_MAX_DELAY), value);
    if (real'(value) < wait_max - 3.0 || real'(value) > wait_max + 3.0)
      fail($sformatf("%s: ENGINE_MAX_DELAY %0d reads %0d us, the longest wait was %0.1f us", name, engine, value, wait_max));
    check_all(1 << DELAY_GROUP);

    $display("FIGURE %s_cells_sent %0d", name, cells.size());
    $display("FIGURE %s_cells_delivered %0d", name, delivered);
    $display("FIGURE %s_cells_lost %0d", name, lost);
    $display("FIGURE %s_frames %0d", name, frames);
    $display("FIGURE %s_frames_tuser_111 %0d", name, flagged);
    $display("FIGURE %s_pages_held %0d", name, held);
    $display("FIGURE %s_window_span %0d", name, span);
    $display("FIGURE %s_max_wait_us %0.1f", name, wait_max);
    $display("FIGURE %s_engine_max_delay_us %0d", name, value);
    if (lose) begin
      $display("FIGURE %s_loss_min_us %0.1f", name, loss_min);
      $display("FIGURE %s_loss_max_us %0.1f", name, loss_max);
    end
  endtask

  task automatic test_diffdelay();
    start_test(20.004, 19.998, 19.996, 20.002);
    map_pair(EARLY_LANE, EARLY_PAIR, DELAY_GROUP);
    map_pair(LATE_LANE, LATE_PAIR, DELAY_GROUP);
    apply_pairs();
    set_enable(1 << DELAY_GROUP);
    prime(1 << DELAY_GROUP);
    delay_phase(1000.0);
    delay_phase(1200.0);
  endtask

  // run selection

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.3f ns", core_period);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    lane_held_idle = '{0, 0, 0, 0};
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "errors": test_errors();
      "order": test_order();
      "lengths": test_lengths();
      "backpressure": test_backpressure();
      "disable": test_disable();
      "ahb": test_ahb();
      "ahb_reset": begin
        ahb_interconnect = 1;
        test_ahb_reset();
      end
      "backlog": test_backlog();
      "collisions": test_collisions();
      "sweep": test_sweep();
      "diffdelay": begin
        watchdog_ns = 8_000_000.0;
        test_diffdelay();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns in %s", watchdog_ns, test_name);
    $finish;
  end

endmodule
