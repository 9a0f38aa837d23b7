`timescale 1ns/1ps

package brx_tb_pkg;

  localparam int LANES = 4;
  localparam int GROUPS = 16;
  localparam int PAIRS = 32;
  localparam int CELL_BYTES = 53;

  real core_period = 10.0;
  real lane_period[LANES] = '{19.996, 19.996, 19.996, 19.996};
  int ready_mode[2] = '{0, 0};
  int ready_percent[2] = '{70, 70};
  int open_frames[2] = '{0, 0};
  longint stream_cycle[2] = '{0, 0};

  typedef enum int {
    FATE_DELIVER,
    FATE_LOST,
    FATE_DROP,
    FATE_CLOSE
  } fate_e;

  typedef enum int {
    LANE_STORED,
    LANE_FRAMING,
    LANE_PARITY,
    LANE_IDLE,
    LANE_UNKNOWN,
    LANE_HEC,
    LANE_RESET,
    LANE_NO_PAGE
  } outcome_e;

  class brx_cell;
    byte unsigned data[CELL_BYTES];
    int group = -1;
    int sid;
    int lane;
    int pair;
    bit eof;
    bit oam;
    bit tracked;
    fate_e fate = FATE_DELIVER;
    int parity_byte = -1;
    int truncate;
    int stray;
    int gap;
    int lead;
    int hec_error;
    real release_ns;
    real start_ns = -1.0;
    real done_ns = -1.0;
    outcome_e outcome = LANE_STORED;
    bit sent;
  endclass

  class brx_frame;
    int group;
    int stream;
    byte unsigned data[$];
    int tuser;
    int tuser_care = 7;
    int cells;
    longint word_cycles[$];
    real word_ns[$];
    real first_ns = -1.0;
    real last_ns;
    int first_sid;
  endclass

  // register requests, served one at a time by the AHB master

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_RANGE = 3;
  localparam int CHECK_ERROR = 4;
  localparam int CHECK_IGNORED = 5;

  class brx_ahb_request;
    int address;
    bit write;
    logic [2:0] size = 3'b010;
    logic [31:0] wdata;
    bit select = 1;
    logic [1:0] kind = 2'b10;
    int check = CHECK_NONE;
    logic [31:0] expected;
    logic [31:0] mask = 32'hFFFF_FFFF;
    int low;
    int high;
    string what;
    brx_ahb_request next;
    logic [31:0] rdata;
    int resp;
    bit done;
  endclass

  brx_ahb_request ahb_requests[$];
  bit ahb_busy = 0;

  // error log

  int errors = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // register map

  localparam int REG_ID = 'h000;
  localparam int REG_TIMEOUT = 'h004;
  localparam int REG_GROUP_ENABLE = 'h00C;

  localparam int ENGINE_FRAMES = 0;
  localparam int ENGINE_CRC_ERRORS = 1;
  localparam int ENGINE_LENGTH_ERRORS = 2;
  localparam int ENGINE_OAM_CELLS = 3;
  localparam int ENGINE_MAX_DELAY = 4;

  localparam int GROUP_STATE = 0;
  localparam int GROUP_DELIVERED = 1;
  localparam int GROUP_LOST = 2;
  localparam int GROUP_DUPLICATES = 3;
  localparam int GROUP_LATE = 4;
  localparam int GROUP_BEYOND = 5;
  localparam int GROUP_DISABLED = 6;

  localparam int LANE_CTRL = 'h00;
  localparam int LANE_PAGES = 'h01;
  localparam int PAGE_LIMIT0 = 'h02;
  localparam int PAGE_LIMIT1 = 'h03;
  localparam int PAGES_HELD0 = 'h04;
  localparam int PAGES_HELD1 = 'h05;
  localparam int CNT_STORED = 'h08;
  localparam int CNT_IDLE = 'h09;
  localparam int CNT_HEC_DROPPED = 'h0A;
  localparam int CNT_HEC_CORRECTED = 'h0B;
  localparam int CNT_PARITY = 'h0C;
  localparam int CNT_FRAMING = 'h0D;
  localparam int CNT_UNKNOWN_PAIR = 'h0E;
  localparam int CNT_NO_PAGE = 'h0F;


  function automatic int engine_reg(int engine, int index);
    return 'h010 + 'h20 * engine + 4 * index;
  endfunction

  function automatic int group_reg(int group, int index);
    return 'h200 + 'h20 * group + 4 * index;
  endfunction

  function automatic int lane_reg(int lane, int word);
    return 'h800 + 'h200 * lane + 4 * word;
  endfunction

  function automatic int pair_reg(int lane, int pair, int index);
    return lane_reg(lane, 'h20 + 4 * pair + index);
  endfunction

  // header error control and AAL5 CRC

  function automatic byte unsigned hec_of(byte unsigned b0, byte unsigned b1, byte unsigned b2, byte unsigned b3);
    byte unsigned crc = 0;
    byte unsigned bytes[4] = '{b0, b1, b2, b3};
    for (int i = 0; i < 4; i++) begin
      crc = crc ^ bytes[i];
      for (int k = 0; k < 8; k++)
        crc = crc[7] ? byte'((crc << 1) ^ 8'h07) : byte'(crc << 1);
    end
    return crc ^ 8'h55;
  endfunction

  function automatic bit [31:0] crc32_step(bit [31:0] crc, byte unsigned value);
    crc = crc ^ (32'(value) << 24);
    for (int k = 0; k < 8; k++)
      crc = crc[31] ? ((crc << 1) ^ 32'h04C11DB7) : (crc << 1);
    return crc;
  endfunction

  function automatic bit is_idle_header(brx_cell entry);
    return entry.data[0] == 0 && entry.data[1] == 0 && entry.data[2] == 0 && entry.data[3][7:1] == 0;
  endfunction

  // lane model

  int n_pairs = 8;
  bit pair_enabled[LANES][PAIRS];
  int pair_group[LANES][PAIRS];
  bit hec_detect[LANES][PAIRS];
  bit hec_correct_on[LANES];
  real pair_delay_ns[LANES][PAIRS];
  bit pair_used[LANES][PAIRS];
  bit lane_model_frozen = 0;
  bit lane_idle_counting = 0;
  int lane_idle_clocks[LANES] = '{0, 0, 0, 0};

  int exp_stored[LANES];
  int exp_idle[LANES];
  int exp_hec_dropped[LANES];
  int exp_hec_corrected[LANES];
  int exp_parity[LANES];
  int exp_framing_min[LANES];
  int exp_framing_max[LANES];
  int exp_unknown[LANES];
  int exp_no_page[LANES];
  int exp_pair_cells[LANES][PAIRS];
  int exp_pair_hec[LANES][PAIRS];
  int exp_pair_parity[LANES][PAIRS];
  int cells_offered[LANES] = '{0, 0, 0, 0};

  function automatic bit pair_exists(int pair);
    return pair < n_pairs;
  endfunction

  // traffic queues and group sequence logs

  brx_cell lane_queue[LANES][$];
  bit lane_busy[LANES] = '{0, 0, 0, 0};
  int lane_byte[LANES] = '{0, 0, 0, 0};
  brx_cell lane_current[LANES];
  bit lane_held_idle[LANES] = '{0, 0, 0, 0};

  brx_cell group_log[GROUPS][$];
  brx_frame group_rx[GROUPS][$];
  int group_next_sid[GROUPS];
  int group_count_base[GROUPS];
  int group_pairs_lane[GROUPS][$];
  int group_pairs_pair[GROUPS][$];
  int group_rr[GROUPS];
  int exp_dup[GROUPS];
  int exp_late[GROUPS];
  int exp_beyond[GROUPS];
  int exp_disabled[GROUPS];
  bit group_enabled[GROUPS];

  int rx_frames[2];
  int rx_crc[2];
  int rx_len[2];
  int rx_cut[2] = '{0, 0};
  longint stream_word_cycles[2][$];
  real group_opened_ns[GROUPS];

  function automatic bit lanes_empty();
    for (int l = 0; l < LANES; l++)
      if (lane_queue[l].size() != 0 || lane_busy[l])
        return 0;
    return 1;
  endfunction

  function automatic void add_pair(int group, int lane, int pair);
    group_pairs_lane[group].push_back(lane);
    group_pairs_pair[group].push_back(pair);
  endfunction

  function automatic void clear_pairs();
    for (int g = 0; g < GROUPS; g++) begin
      group_pairs_lane[g].delete();
      group_pairs_pair[g].delete();
    end
  endfunction

  // register model

  int timeout_us = 1100;
  int page_limit[LANES][2];
  int group_epoch[GROUPS];

  // reference model, kept in a class so that its functions are compiled once

  class brx_reference;

    // AAL5 segmentation: payload, pad, UU, CPI, length and CRC-32; the length
    // field can be forced and a payload byte corrupted after the CRC
    static function automatic void segment(int group, int length, inout brx_cell cells[$],
                                    input int length_field = -1, input bit corrupt = 0,
                                    input bit corrupt_crc = 0, input bit clp = 0);
      byte unsigned pdu[$];
      int total;
      int count;
      bit [31:0] crc;
      int field;
      total = ((length + 8 + 47) / 48) * 48;
      for (int i = 0; i < length; i++)
        pdu.push_back(byte'($urandom));
      for (int i = 0; i < length; i += 48) begin
        int sid = (group_next_sid[group] + i / 48) % 4096;
        pdu[i] = byte'({group[3:0], sid[11:8]});
        if (i + 1 < length)
          pdu[i + 1] = byte'(sid[7:0]);
      end
      while (pdu.size() < total - 8)
        pdu.push_back(0);
      field = (length_field >= 0) ? length_field : length;
      pdu.push_back(byte'($urandom));
      pdu.push_back(0);
      pdu.push_back(byte'(field >> 8));
      pdu.push_back(byte'(field));
      crc = crc32_of(pdu, total - 4);
      if (corrupt_crc)
        crc ^= 32'h0001_0000;
      for (int k = 3; k >= 0; k--)
        pdu.push_back(byte'(crc >> (8 * k)));
      if (corrupt)
        pdu[length / 2] ^= 8'h10;
      count = total / 48;
      for (int c = 0; c < count; c++) begin
        brx_cell entry = new();
        entry.group = group;
        entry.sid = group_next_sid[group];
        entry.eof = (c == count - 1);
        entry.tracked = 1;
        set_header(entry, entry.sid, 32 + group, entry.eof ? 1 : 0, clp);
        for (int i = 0; i < 48; i++)
          entry.data[5 + i] = pdu[48 * c + i];
        group_next_sid[group] = (group_next_sid[group] + 1) % 4096;
        group_log[group].push_back(entry);
        cells.push_back(entry);
      end
    endfunction

    // OAM or RM cell that keeps its place in the group's sequence
    static function automatic brx_cell oam_cell(int group, int pti);
      brx_cell entry = new();
      entry.group = group;
      entry.sid = group_next_sid[group];
      entry.oam = 1;
      entry.tracked = 1;
      set_header(entry, entry.sid, 32 + group, pti, 0);
      for (int i = 0; i < 48; i++)
        entry.data[5 + i] = byte'($urandom);
      group_next_sid[group] = (group_next_sid[group] + 1) % 4096;
      group_log[group].push_back(entry);
      return entry;
    endfunction

    // cell outside every group sequence (idle, junk, duplicates)
    static function automatic brx_cell loose_cell(int sid, int vci, int pti);
      brx_cell entry = new();
      set_header(entry, sid, vci, pti, 0);
      for (int i = 0; i < 48; i++)
        entry.data[5 + i] = byte'($urandom);
      entry.tracked = 0;
      return entry;
    endfunction

    static function automatic brx_cell copy_cell(brx_cell source);
      brx_cell entry = new();
      entry.data = source.data;
      entry.group = source.group;
      entry.sid = source.sid;
      entry.eof = source.eof;
      entry.oam = source.oam;
      entry.tracked = 0;
      return entry;
    endfunction

    static function automatic void close_marker(int group);
      brx_cell entry = new();
      entry.group = group;
      entry.fate = FATE_CLOSE;
      entry.tracked = 1;
      entry.sent = 1;
      group_log[group].push_back(entry);
    endfunction

    static function automatic void place(brx_cell entry, int lane, int pair, real release_ns);
      entry.lane = lane;
      entry.pair = pair;
      entry.release_ns = release_ns;
      pair_used[lane][pair] = 1;
      lane_queue[lane].push_back(entry);
    endfunction

    static function automatic void place_front(brx_cell entry, int lane, int pair, real release_ns);
      entry.lane = lane;
      entry.pair = pair;
      entry.release_ns = release_ns;
      pair_used[lane][pair] = 1;
      lane_queue[lane].push_front(entry);
    endfunction

    static function automatic void distribute(input brx_cell cells[$], input real now_ns);
      foreach (cells[i]) begin
        int g = cells[i].group;
        int k = group_rr[g] % group_pairs_lane[g].size();
        int lane = group_pairs_lane[g][k];
        int pair = group_pairs_pair[g][k];
        group_rr[g]++;
        place(cells[i], lane, pair, now_ns + pair_delay_ns[lane][pair]);
      end
    endfunction

    // reference reassembly: the engine's view of a group is its sequence of
    // delivered cells, lost SIDs and disable closes
    static function automatic void expected_frames(input int group, output brx_frame frames[$]);
      byte unsigned buffer[$];
      int cells = 0;
      bit open = 0;
      bit lost = 0;
      bit lost_unsure = 0;
      int first_sid = 0;
      frames.delete();
      foreach (group_log[group][i]) begin
        brx_cell entry = group_log[group][i];
        case (entry.fate)
          FATE_DELIVER: begin
            if (entry.oam)
              continue;
            if (!open)
              first_sid = entry.sid;
            for (int b = 5; b < CELL_BYTES; b++)
              buffer.push_back(entry.data[b]);
            cells++;
            open = 1;
            if (entry.eof) begin
              brx_frame frame = new();
              int n = buffer.size();
              int length = {buffer[n - 6], buffer[n - 5]};
              bit [31:0] crc = {buffer[n - 4], buffer[n - 3], buffer[n - 2], buffer[n - 1]};
              bit crc_error = crc32_of(buffer, n - 4) != crc;
              bit length_error = length == 0 || length + 8 > n || (n - (length + 8) > 47);
              int keep = length_error ? n - 8 : length;
              frame.group = group;
              frame.cells = cells;
              frame.first_sid = first_sid;
              for (int b = 0; b < keep; b++)
                frame.data.push_back(buffer[b]);
              frame.tuser = {lost, length_error, crc_error};
              frame.tuser_care = (lost_unsure && !lost) ? 3 : 7;
              frames.push_back(frame);
              buffer.delete();
              cells = 0;
              open = 0;
              lost = 0;
              lost_unsure = 0;
            end
          end
          FATE_LOST:
            lost = 1;
          FATE_CLOSE: begin
            if (open) begin
              brx_frame frame = new();
              frame.group = group;
              frame.cells = cells;
              frame.first_sid = first_sid;
              frame.data = buffer;
              frame.tuser = 3'b100;
              frames.push_back(frame);
              lost = 0;
            end
            lost_unsure = lost;
            lost = 0;
            buffer.delete();
            cells = 0;
            open = 0;
          end
          default: ;
        endcase
      end
    endfunction

    static function automatic int expected_frame_count(int group);
      brx_frame frames[$];
      expected_frames(group, frames);
      return frames.size();
    endfunction

    static function automatic string frame_text(brx_frame frame);
      string text;
      text = $sformatf("group %0d, %0d bytes, tuser %b", frame.group, frame.data.size(), 3'(frame.tuser));
      if (frame.data.size() >= 2)
        text = {text, $sformatf(", first tag %02x%02x", frame.data[0], frame.data[1])};
      return text;
    endfunction

    // compares received frames with the reference; with final set, every
    // expected frame must have arrived
    static function automatic int check_group(int group, bit final_check);
      brx_frame expected[$];
      int delivered_cells = 0;
      expected_frames(group, expected);
      foreach (group_rx[group][i]) begin
        brx_frame got = group_rx[group][i];
        brx_frame want;
        if (i >= expected.size()) begin
          fail($sformatf("group %0d: unexpected frame %0d (%s) at %0.1f ns", group, i, frame_text(got), got.last_ns));
          return delivered_cells;
        end
        want = expected[i];
        if (((got.tuser ^ want.tuser) & want.tuser_care) != 0) begin
          fail($sformatf("group %0d frame %0d (first SID %0d) at %0.1f ns: tuser %b, expected %b",
                         group, i, want.first_sid, got.last_ns, 3'(got.tuser), 3'(want.tuser)));
          return delivered_cells;
        end
        if (got.data.size() != want.data.size()) begin
          fail($sformatf("group %0d frame %0d (first SID %0d) at %0.1f ns: %0d bytes, expected %0d",
                         group, i, want.first_sid, got.last_ns, got.data.size(), want.data.size()));
          return delivered_cells;
        end
        foreach (want.data[b])
          if (got.data[b] != want.data[b]) begin
            fail($sformatf("group %0d frame %0d (first SID %0d) at %0.1f ns: byte %0d is %02x, expected %02x",
                           group, i, want.first_sid, got.last_ns, b, got.data[b], want.data[b]));
            return delivered_cells;
          end
        got.cells = want.cells;
        got.first_sid = want.first_sid;
        delivered_cells += want.cells;
      end
      if (final_check && group_rx[group].size() != expected.size())
        fail($sformatf("group %0d: %0d frames received, %0d expected", group, group_rx[group].size(), expected.size()));
      return delivered_cells;
    endfunction

    // first word of a received cell, found by the group and SID tag at the
    // start of its payload
    static function automatic real cell_word_ns(int group, int sid);
      foreach (group_rx[group][i]) begin
        brx_frame frame = group_rx[group][i];
        for (int b = 0; b + 1 < frame.data.size(); b += 48)
          if (frame.data[b] == byte'({group[3:0], sid[11:8]}) && frame.data[b + 1] == byte'(sid[7:0]))
            return frame.word_ns[b / 8];
      end
      return -1.0;
    endfunction

    static function automatic int count_fate(int group, fate_e fate, bit oam_only = 0);
      int count = 0;
      for (int i = group_count_base[group]; i < group_log[group].size(); i++) begin
        brx_cell entry = group_log[group][i];
        if (entry.fate == fate && (!oam_only || entry.oam))
          count++;
      end
      return count;
    endfunction

    // outcome of a cell that reached the lane whole, in the order of precedence
    static function automatic outcome_e lane_accept(int lane, brx_cell entry);
      int p = entry.pair;
      if (entry.stray > 0) begin
        exp_framing_min[lane]++;
        exp_framing_max[lane]++;
      end
      if (entry.truncate > 0) begin
        exp_framing_min[lane]++;
        exp_framing_max[lane]++;
        return LANE_FRAMING;
      end
      if (entry.parity_byte >= 0) begin
        exp_parity[lane]++;
        if (pair_exists(p))
          exp_pair_parity[lane][p]++;
        return LANE_PARITY;
      end
      if (is_idle_header(entry)) begin
        exp_idle[lane]++;
        return LANE_IDLE;
      end
      if (!pair_exists(p) || !pair_enabled[lane][p]) begin
        exp_unknown[lane]++;
        return LANE_UNKNOWN;
      end
      if (entry.hec_error != 0) begin
        exp_pair_hec[lane][p]++;
        if (entry.hec_error != 2 && entry.hec_error != 4 && hec_correct_on[lane] && !hec_detect[lane][p]) begin
          exp_hec_corrected[lane]++;
          hec_detect[lane][p] = 1;
          if (idle_after_correction(entry)) begin
            exp_idle[lane]++;
            return LANE_IDLE;
          end
        end else begin
          exp_hec_dropped[lane]++;
          hec_detect[lane][p] = 1;
          return LANE_HEC;
        end
      end else begin
        hec_detect[lane][p] = 0;
      end
      exp_stored[lane]++;
      exp_pair_cells[lane][p]++;
      return LANE_STORED;
    endfunction

    static function automatic brx_cell pick_cell(int lane, real now_ns);
      foreach (lane_queue[lane][i])
        if (lane_queue[lane][i].release_ns <= now_ns) begin
          brx_cell entry = lane_queue[lane][i];
          lane_queue[lane].delete(i);
          return entry;
        end
      return null;
    endfunction

    // single errors flip one SID bit or one HEC bit; the double error is one
    // the HEC cannot mistake for a single error
    static function automatic void inject_hec_error(brx_cell entry, int kind);
      entry.hec_error = kind;
      case (kind)
        1: entry.data[1] ^= 8'h20;
        2: entry.data[1] ^= 8'h30;
        3: entry.data[4] ^= 8'h04;
        4: entry.data[0] ^= 8'h80;
        default: ;
      endcase
      if (kind == 4)
        entry.data[3] ^= 8'h02;
    endfunction

    // the corrected bit is the one whose inversion makes the HEC right
    static function automatic bit idle_after_correction(brx_cell entry);
      bit [39:0] header = {entry.data[0], entry.data[1], entry.data[2], entry.data[3], entry.data[4]};
      for (int i = 0; i < 40; i++) begin
        bit [39:0] flipped = header ^ (40'd1 << i);
        if (hec_of(flipped[39:32], flipped[31:24], flipped[23:16], flipped[15:8]) == flipped[7:0])
          return flipped[39:9] == 0;
      end
      return 0;
    endfunction

    // one header bit inverted, counted from bit 7 of byte 0
    static function automatic void flip_header_bit(brx_cell entry, int position);
      entry.hec_error = 5;
      entry.data[position / 8] ^= 8'h80 >> (position % 8);
    endfunction

    static function automatic bit [31:0] crc32_of(ref byte unsigned bytes[$], input int count);
      bit [31:0] crc = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++)
        crc = crc32_step(crc, bytes[i]);
      return ~crc;
    endfunction

    static function automatic void set_header(brx_cell entry, int sid, int vci, int pti, bit clp);
      entry.data[0] = byte'({sid[11:8], sid[7:4]});
      entry.data[1] = byte'({sid[3:0], vci[15:12]});
      entry.data[2] = byte'(vci[11:4]);
      entry.data[3] = byte'({vci[3:0], pti[2:0], clp});
      entry.data[4] = hec_of(entry.data[0], entry.data[1], entry.data[2], entry.data[3]);
    endfunction

    static function automatic void lane_model_reset();
      for (int l = 0; l < LANES; l++) begin
        hec_correct_on[l] = 1;
        exp_stored[l] = 0;
        exp_idle[l] = 0;
        exp_hec_dropped[l] = 0;
        exp_hec_corrected[l] = 0;
        exp_parity[l] = 0;
        exp_framing_min[l] = 0;
        exp_framing_max[l] = 0;
        exp_unknown[l] = 0;
        exp_no_page[l] = 0;
        for (int p = 0; p < PAIRS; p++) begin
          pair_enabled[l][p] = 0;
          pair_group[l][p] = 0;
          hec_detect[l][p] = 0;
          exp_pair_cells[l][p] = 0;
          exp_pair_hec[l][p] = 0;
          exp_pair_parity[l][p] = 0;
        end
      end
    endfunction

    static function automatic void group_model_reset();
      for (int g = 0; g < GROUPS; g++) begin
        group_log[g].delete();
        group_rx[g].delete();
        group_count_base[g] = 0;
        group_rr[g] = 0;
        exp_dup[g] = 0;
        exp_late[g] = 0;
        exp_beyond[g] = 0;
        exp_disabled[g] = 0;
        group_enabled[g] = 0;
        group_opened_ns[g] = -1.0;
      end
      for (int m = 0; m < 2; m++) begin
        rx_frames[m] = 0;
        rx_crc[m] = 0;
        rx_len[m] = 0;
      end
    endfunction

    static function automatic void frame_targets(int mask, output int expected[GROUPS]);
      for (int g = 0; g < GROUPS; g++)
        expected[g] = mask[g] ? expected_frame_count(g) : 0;
    endfunction

    static function automatic bit frames_pending(int mask, int expected[GROUPS]);
      for (int g = 0; g < GROUPS; g++)
        if (mask[g] && group_rx[g].size() < expected[g])
          return 1;
      return 0;
    endfunction

    static function automatic void report_pending(int mask, int expected[GROUPS], real limit_us);
      for (int g = 0; g < GROUPS; g++)
        if (mask[g] && group_rx[g].size() < expected[g])
          fail($sformatf("group %0d: %0d of %0d frames after %0.0f us", g, group_rx[g].size(), expected[g], limit_us));
    endfunction

    static function automatic void register_model_reset();
      timeout_us = 1100;
      for (int l = 0; l < LANES; l++) begin
        page_limit[l][0] = 128;
        page_limit[l][1] = 128;
      end
      for (int g = 0; g < GROUPS; g++)
        group_epoch[g] = 0;
    endfunction

    static function automatic void model_write(int address, logic [31:0] value);
      if (address == REG_TIMEOUT)
        timeout_us = int'(value[15:0]);
      if (address >= 'h800) begin
        int lane = (address - 'h800) / 'h200;
        int word = ((address - 'h800) % 'h200) / 4;
        if (word == LANE_CTRL)
          hec_correct_on[lane] = value[0];
        if (word == PAGE_LIMIT0)
          page_limit[lane][0] = int'(value[8:0]);
        if (word == PAGE_LIMIT1)
          page_limit[lane][1] = int'(value[8:0]);
        if (word >= 'h20 && (word - 'h20) / 4 < n_pairs && (word - 'h20) % 4 == 0) begin
          int pair = (word - 'h20) / 4;
          pair_enabled[lane][pair] = value[0];
          pair_group[lane][pair] = int'(value[7:4]);
          hec_detect[lane][pair] = 0;
        end
      end
    endfunction

  endclass

  // entry points

  function automatic void segment(int group, int length, inout brx_cell cells[$],
                                  input int length_field = -1, input bit corrupt = 0,
                                  input bit corrupt_crc = 0, input bit clp = 0);
    brx_reference::segment(group, length, cells, length_field, corrupt, corrupt_crc, clp);
  endfunction

  function automatic brx_cell oam_cell(int group, int pti);
    return brx_reference::oam_cell(group, pti);
  endfunction

  function automatic brx_cell loose_cell(int sid, int vci, int pti);
    return brx_reference::loose_cell(sid, vci, pti);
  endfunction

  function automatic brx_cell copy_cell(brx_cell source);
    return brx_reference::copy_cell(source);
  endfunction

  function automatic void close_marker(int group);
    brx_reference::close_marker(group);
  endfunction

  function automatic void place(brx_cell entry, int lane, int pair, real release_ns);
    brx_reference::place(entry, lane, pair, release_ns);
  endfunction

  function automatic void place_front(brx_cell entry, int lane, int pair, real release_ns);
    brx_reference::place_front(entry, lane, pair, release_ns);
  endfunction

  function automatic void distribute(input brx_cell cells[$], input real now_ns);
    brx_reference::distribute(cells, now_ns);
  endfunction

  function automatic void expected_frames(input int group, output brx_frame frames[$]);
    brx_reference::expected_frames(group, frames);
  endfunction

  function automatic int expected_frame_count(int group);
    return brx_reference::expected_frame_count(group);
  endfunction

  function automatic string frame_text(brx_frame frame);
    return brx_reference::frame_text(frame);
  endfunction

  function automatic int check_group(int group, bit final_check);
    return brx_reference::check_group(group, final_check);
  endfunction

  function automatic real cell_word_ns(int group, int sid);
    return brx_reference::cell_word_ns(group, sid);
  endfunction

  function automatic int count_fate(int group, fate_e fate, bit oam_only = 0);
    return brx_reference::count_fate(group, fate, oam_only);
  endfunction

  function automatic outcome_e lane_accept(int lane, brx_cell entry);
    return brx_reference::lane_accept(lane, entry);
  endfunction

  function automatic brx_cell pick_cell(int lane, real now_ns);
    return brx_reference::pick_cell(lane, now_ns);
  endfunction

  function automatic void inject_hec_error(brx_cell entry, int kind);
    brx_reference::inject_hec_error(entry, kind);
  endfunction

  function automatic bit [31:0] crc32_of(ref byte unsigned bytes[$], input int count);
    return brx_reference::crc32_of(bytes, count);
  endfunction

  function automatic void flip_header_bit(brx_cell entry, int position);
    brx_reference::flip_header_bit(entry, position);
  endfunction

  function automatic void set_header(brx_cell entry, int sid, int vci, int pti, bit clp);
    brx_reference::set_header(entry, sid, vci, pti, clp);
  endfunction

  function automatic void lane_model_reset();
    brx_reference::lane_model_reset();
  endfunction

  function automatic void group_model_reset();
    brx_reference::group_model_reset();
  endfunction

  function automatic void register_model_reset();
    brx_reference::register_model_reset();
  endfunction

  function automatic void frame_targets(int mask, output int expected[GROUPS]);
    brx_reference::frame_targets(mask, expected);
  endfunction

  function automatic bit frames_pending(int mask, int expected[GROUPS]);
    return brx_reference::frames_pending(mask, expected);
  endfunction

  function automatic void report_pending(int mask, int expected[GROUPS], real limit_us);
    brx_reference::report_pending(mask, expected, limit_us);
  endfunction

  function automatic void model_write(int address, logic [31:0] value);
    brx_reference::model_write(address, value);
  endfunction

endpackage
