`timescale 1ns/1ps

module brx_lane_driver #(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] data,
  output logic       parity,
  output logic       soc,
  output logic       valid,
  output logic [4:0] pair
);

  import brx_tb_pkg::*;

  brx_cell entry;
  int position;
  int length;
  int gap_left;
  int lead_left;
  int stray_left;
  int since_release;
  bit hit;
  int taken_before_hit;
  int taken_after_hit;

  task automatic drive_idle();
    valid = 0;
    soc = 0;
    data = 8'($urandom);
    parity = ~^data;
    pair = 5'($urandom);
  endtask

  task automatic drive_byte(byte unsigned value, bit first, bit bad_parity);
    valid = 1;
    soc = first;
    data = value;
    parity = (~^value) ^ bad_parity;
    pair = first ? 5'(entry.pair) : 5'($urandom);
  endtask

  // drive on the falling edge
  initial begin
    drive_idle();
    entry = null;
    forever begin
      @(negedge clk);
      if (entry == null && !lane_held_idle[LANE]) begin
        entry = pick_cell(LANE, $realtime);
        if (entry != null) begin
          position = 0;
          length = (entry.truncate > 0) ? entry.truncate : CELL_BYTES;
          gap_left = entry.gap;
          lead_left = entry.lead;
          stray_left = entry.stray;
          hit = 0;
          taken_before_hit = 0;
          taken_after_hit = 0;
          entry.start_ns = $realtime;
          lane_busy[LANE] = 1;
          lane_current[LANE] = entry;
        end
      end
      if (entry == null) begin
        drive_idle();
        lane_busy[LANE] = lane_queue[LANE].size() != 0;
        if (lane_idle_counting)
          lane_idle_clocks[LANE]++;
      end else if (position == 0 && lead_left > 0) begin
        drive_idle();
        lead_left--;
      end else if (position == 20 && gap_left > 0) begin
        drive_idle();
        gap_left--;
      end else if (position < length) begin
        drive_byte(entry.data[position], position == 0, position == entry.parity_byte);
        position++;
      end else begin
        drive_byte(byte'($urandom), 0, 0);
        stray_left--;
      end
      lane_byte[LANE] = position;
    end
  end

  // sample as the design does, and settle the cell after its last byte
  initial begin
    since_release = 0;
    forever begin
      @(posedge clk);
      if (!rst_n)
        since_release = 0;
      else if (since_release < 1000)
        since_release++;
      if (entry != null && valid) begin
        if (!rst_n || since_release <= 2) begin
          hit = 1;
        end else if (hit) begin
          taken_after_hit++;
        end else begin
          taken_before_hit++;
        end
      end
      if (entry != null && position >= length && !(gap_left > 0 && position == 20) && stray_left <= 0)
        settle();
    end
  end

  task automatic settle();
    entry.done_ns = $realtime;
    entry.sent = 1;
    if (entry.tracked && !entry.oam)
      cells_offered[LANE]++;
    if (lane_model_frozen) begin
      entry.outcome = LANE_RESET;
    end else if (hit) begin
      entry.outcome = LANE_RESET;
      // the parser reads a byte four to five lane clocks after the pins take
      // it, so a cell cut after fewer than six bytes may go uncounted
      if (taken_before_hit >= 6) begin
        exp_framing_min[LANE]++;
        exp_framing_max[LANE]++;
      end else if (taken_before_hit > 0) begin
        exp_framing_max[LANE]++;
      end
      if (taken_after_hit > 0)
        exp_framing_max[LANE]++;
    end else begin
      entry.outcome = lane_accept(LANE, entry);
    end
    if (entry.tracked && entry.outcome != LANE_STORED)
      entry.fate = FATE_LOST;
    entry = null;
    lane_current[LANE] = null;
  endtask

endmodule
