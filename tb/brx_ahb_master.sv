`timescale 1ns/1ps

module brx_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import brx_tb_pkg::*;

  localparam int WAIT_LIMIT = 4000;

  brx_ahb_request request;

  task automatic address_phase(brx_ahb_request item);
    hsel = item.select;
    haddr = 12'(item.address);
    htrans = item.kind;
    hwrite = item.write;
    hsize = item.size;
  endtask

  task automatic idle_phase();
    hsel = 0;
    htrans = 2'b00;
    haddr = 12'($urandom);
    hwrite = 0;
  endtask

  // data phase of item; a fabric reset abandons it
  task automatic data_phase(brx_ahb_request item);
    int cycles = 0;
    bit error_first = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        item.resp = RESP_ABORTED;
        item.rdata = 0;
        return;
      end
      if (!hready) begin
        if (hresp)
          error_first = 1;
        else if (error_first)
          fail($sformatf("ahb: hresp fell between the two ERROR cycles at %03x", item.address));
        cycles++;
        if (cycles > WAIT_LIMIT) begin
          fail($sformatf("ahb: no response to the access at %03x", item.address));
          item.resp = RESP_ERROR;
          return;
        end
      end else begin
        if (hresp && !error_first)
          fail($sformatf("ahb: ERROR at %03x without its first cycle", item.address));
        if (!hresp && error_first)
          fail($sformatf("ahb: OKAY at %03x after an ERROR cycle", item.address));
        item.resp = hresp ? RESP_ERROR : RESP_OKAY;
        item.rdata = hrdata;
        return;
      end
    end
  endtask

  task automatic serve(brx_ahb_request item);
    address_phase(item);
    if (item.check == CHECK_IGNORED) begin
      @(negedge clk);
      idle_phase();
      repeat (4) begin
        @(posedge clk);
        if (!hready || hresp)
          fail($sformatf("ahb: response to an idle transfer (select %0d, htrans %0d) at %03x", item.select, item.kind, item.address));
      end
      return;
    end
    do begin
      @(posedge clk);
      if (!rst_n) begin
        idle_phase();
        item.resp = RESP_ABORTED;
        return;
      end
    end while (!hready);
    @(negedge clk);
    if (item.next != null)
      address_phase(item.next);
    else
      idle_phase();
    hwdata = item.write ? item.wdata : 32'($urandom);
    data_phase(item);
    if (item.next != null) begin
      @(negedge clk);
      idle_phase();
      hwdata = item.next.write ? item.next.wdata : 32'($urandom);
      data_phase(item.next);
    end
  endtask

  function automatic void judge(brx_ahb_request item);
    case (item.check)
      CHECK_OKAY:
        if (item.resp != RESP_OKAY)
          fail($sformatf("%s of %03x answered %0d", item.write ? "write" : "read", item.address, item.resp));
      CHECK_VALUE:
        if (item.resp != RESP_OKAY)
          fail($sformatf("%s (%03x) answered %0d", item.what, item.address, item.resp));
        else if ((item.rdata & item.mask) !== (item.expected & item.mask))
          fail($sformatf("%s (%03x) reads %0d (%08x), expected %0d (%08x)", item.what, item.address,
                         item.rdata, item.rdata, item.expected, item.expected));
      CHECK_RANGE:
        if (item.resp != RESP_OKAY || int'(item.rdata) < item.low || int'(item.rdata) > item.high)
          fail($sformatf("%s (%03x) reads %0d (response %0d), expected %0d to %0d", item.what, item.address,
                         item.rdata, item.resp, item.low, item.high));
      CHECK_ERROR:
        if (item.resp != RESP_ERROR)
          fail($sformatf("%s at %03x (write %0d, size %0d) answered %0d, expected ERROR", item.what, item.address,
                         item.write, item.size, item.resp));
      default: ;
    endcase
  endfunction

  // one request per falling edge, so every address phase is driven away
  // from the rising edge that samples it
  initial begin
    hsize = 3'b010;
    hwdata = 0;
    idle_phase();
    forever begin
      @(negedge clk);
      if (ahb_requests.size() != 0) begin
        ahb_busy = 1;
        request = ahb_requests.pop_front();
        serve(request);
        judge(request);
        request.done = 1;
        if (request.next != null)
          request.next.done = 1;
      end else begin
        ahb_busy = 0;
      end
    end
  end

endmodule
