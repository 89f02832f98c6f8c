// ----------------------------------------------------------------------------
// scrb_tb_axi.sv  AXI4-Lite master and bus checks
// ----------------------------------------------------------------------------

module scrb_tb_axi
  import scrb_tb_pkg::*;
(
  input  logic        aclk,
  input  logic        axi_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Knobs
  // --------------------------------------------------------------------------

  int          timeout_cycles  = 400;
  int          skew_max        = 0;
  int          ready_delay_max = 0;

  // --------------------------------------------------------------------------
  // State seen by the checks
  // --------------------------------------------------------------------------

  bit          busy            = 0;
  int unsigned writes_pending  = 0;
  int unsigned reads_pending   = 0;
  int unsigned aw_seen         = 0;
  int unsigned w_seen          = 0;
  int          reset_cycles    = 0;
  bit          reset_done      = 0;
  bit          last_timed_out  = 0;

  logic        bvalid_q        = 0;
  logic        bready_q        = 0;
  logic [1:0]  bresp_q         = 0;
  logic        rvalid_q        = 0;
  logic        rready_q        = 0;
  logic [31:0] rdata_q         = 0;
  logic [1:0]  rresp_q         = 0;

  initial begin
    awvalid = 0;
    awaddr  = 0;
    awprot  = 0;
    wvalid  = 0;
    wdata   = 0;
    wstrb   = 0;
    bready  = 0;
    arvalid = 0;
    araddr  = 0;
    arprot  = 0;
    rready  = 0;
  end

  // --------------------------------------------------------------------------
  // Bus checks
  // --------------------------------------------------------------------------

  // Both sides are sampled in the middle of the bus cycle: the design changes
  // its outputs on the rising edge and the master a little after it, so the
  // samples hold whatever order the simulator gives the two clock nets.
  always @(negedge aclk) begin
    if (!axi_rst_n) begin
      reset_cycles++;
      writes_pending = 0;
      reads_pending  = 0;
      aw_seen        = 0;
      w_seen         = 0;
      if (reset_cycles >= 4) begin
        reset_done = 1;
        check_quiet: assert (!awready && !wready && !bvalid && !arready && !rvalid && !irq)
          else tb_error($sformatf("AXI outputs not low during axi_rst_n (aw %b w %b b %b ar %b r %b irq %b)",
                                  awready, wready, bvalid, arready, rvalid, irq));
      end
      bvalid_q = 0;
      rvalid_q = 0;
    end else begin
      reset_cycles = 0;
      if (reset_done) begin
        no_x: assert (!$isunknown({awready, wready, bvalid, arready, rvalid, irq}))
          else tb_error("AXI control output is X");
      end

      // Held responses
      if (bvalid_q && !bready_q) begin
        b_held: assert (bvalid && bresp == bresp_q)
          else tb_error("bvalid withdrawn or bresp changed before bready");
      end
      if (rvalid_q && !rready_q) begin
        r_held: assert (rvalid && rdata == rdata_q && rresp == rresp_q)
          else tb_error("rvalid withdrawn or read data changed before rready");
      end

      // Responses only for accepted requests
      if (awvalid && awready)
        aw_seen++;
      if (wvalid && wready)
        w_seen++;
      if (aw_seen > 0 && w_seen > 0) begin
        aw_seen--;
        w_seen--;
        writes_pending++;
      end
      if (arvalid && arready)
        reads_pending++;
      if (bvalid && bready) begin
        b_owed: assert (writes_pending > 0)
          else tb_error("write response without a write");
        if (writes_pending > 0)
          writes_pending--;
      end
      if (rvalid && rready) begin
        r_owed: assert (reads_pending > 0)
          else tb_error("read response without a read");
        if (reads_pending > 0)
          reads_pending--;
      end
      one_at_a_time: assert (writes_pending + reads_pending <= 2)
        else tb_error("AXI slave holds too many transactions");

      bvalid_q = bvalid;
      bready_q = bready;
      bresp_q  = bresp;
      rvalid_q = rvalid;
      rready_q = rready;
      rdata_q  = rdata;
      rresp_q  = rresp;
    end
  end

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  // Outputs change this long after the rising edge of the bus clock
  localparam real DRIVE_DELAY = 0.1;

  task automatic next_edge();
    @(posedge aclk);
    #(DRIVE_DELAY);
  endtask

  task automatic drop_all();
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
    arvalid = 0;
    rready  = 0;
  endtask

  task automatic do_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          output logic [1:0] resp, output bit done);
    int  aw_wait;
    int  w_wait;
    int  b_wait;
    int  cycles;
    bit  aw_ok;
    bit  w_ok;
    bit  aw_now;
    bit  w_now;
    bit  b_now;
    done           = 0;
    resp           = 2'bxx;
    last_timed_out = 0;
    aw_wait = (skew_max > 0) ? $urandom_range(skew_max) : 0;
    w_wait  = (skew_max > 0) ? $urandom_range(skew_max) : 0;
    b_wait  = (ready_delay_max > 0) ? $urandom_range(ready_delay_max) : 0;
    aw_ok   = 0;
    w_ok    = 0;
    cycles  = 0;
    next_edge();
    while (!axi_rst_n)
      next_edge();
    awaddr  = addr;
    awprot  = 3'($urandom_range(7));
    wdata   = data;
    wstrb   = strb;
    awvalid = (aw_wait == 0);
    wvalid  = (w_wait == 0);

    // Address and data
    while (!(aw_ok && w_ok)) begin
      @(negedge aclk);
      cycles++;
      aw_now = awvalid && awready;
      w_now  = wvalid && wready;
      next_edge();
      if (!axi_rst_n) begin
        drop_all();
        return;
      end
      if (aw_now) begin
        aw_ok   = 1;
        awvalid = 0;
      end
      if (w_now) begin
        w_ok   = 1;
        wvalid = 0;
      end
      if (!aw_ok && !awvalid) begin
        if (aw_wait > 0)
          aw_wait--;
        if (aw_wait == 0)
          awvalid = 1;
      end
      if (!w_ok && !wvalid) begin
        if (w_wait > 0)
          w_wait--;
        if (w_wait == 0)
          wvalid = 1;
      end
      if (cycles > timeout_cycles) begin
        report_timeout($sformatf("write 0x%04h address or data not accepted", addr));
        drop_all();
        return;
      end
    end

    // Response
    bready = (b_wait == 0);
    while (1) begin
      @(negedge aclk);
      cycles++;
      b_now = bvalid && bready;
      if (b_now)
        resp = bresp;
      next_edge();
      if (!axi_rst_n) begin
        drop_all();
        return;
      end
      if (b_now) begin
        done   = 1;
        bready = 0;
        break;
      end
      if (b_wait > 0)
        b_wait--;
      if (b_wait == 0)
        bready = 1;
      if (cycles > timeout_cycles) begin
        report_timeout($sformatf("write 0x%04h got no response", addr));
        drop_all();
        return;
      end
    end
  endtask

  task automatic do_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                         output bit done);
    int r_wait;
    int cycles;
    bit ar_now;
    bit r_now;
    done           = 0;
    resp           = 2'bxx;
    data           = 'x;
    last_timed_out = 0;
    r_wait = (ready_delay_max > 0) ? $urandom_range(ready_delay_max) : 0;
    cycles = 0;
    next_edge();
    while (!axi_rst_n)
      next_edge();
    araddr  = addr;
    arprot  = 3'($urandom_range(7));
    arvalid = 1;
    while (1) begin
      @(negedge aclk);
      cycles++;
      ar_now = arvalid && arready;
      next_edge();
      if (!axi_rst_n) begin
        drop_all();
        return;
      end
      if (ar_now) begin
        arvalid = 0;
        break;
      end
      if (cycles > timeout_cycles) begin
        report_timeout($sformatf("read 0x%04h address not accepted", addr));
        drop_all();
        return;
      end
    end
    rready = (r_wait == 0);
    while (1) begin
      @(negedge aclk);
      cycles++;
      r_now = rvalid && rready;
      if (r_now) begin
        data = rdata;
        resp = rresp;
      end
      next_edge();
      if (!axi_rst_n) begin
        drop_all();
        return;
      end
      if (r_now) begin
        done   = 1;
        rready = 0;
        break;
      end
      if (r_wait > 0)
        r_wait--;
      if (r_wait == 0)
        rready = 1;
      if (cycles > timeout_cycles) begin
        report_timeout($sformatf("read 0x%04h got no data", addr));
        drop_all();
        return;
      end
    end
  endtask

  // Write and read offered in one cycle: the write must be served first
  task automatic do_write_and_read(input logic [15:0] addr, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit write_first, output bit done);
    int     cycles;
    longint b_at;
    longint r_at;
    bit     aw_ok;
    bit     w_ok;
    bit     ar_ok;
    bit     aw_now;
    bit     w_now;
    bit     ar_now;
    bit     b_now;
    bit     r_now;
    done        = 0;
    write_first = 0;
    read_data   = 'x;
    b_at        = -1;
    r_at        = -1;
    aw_ok       = 0;
    w_ok        = 0;
    ar_ok       = 0;
    cycles      = 0;
    next_edge();
    awaddr  = addr;
    wdata   = data;
    wstrb   = 4'hF;
    araddr  = addr;
    awvalid = 1;
    wvalid  = 1;
    arvalid = 1;
    bready  = 1;
    rready  = 1;
    while (b_at < 0 || r_at < 0) begin
      @(negedge aclk);
      cycles++;
      aw_now = awvalid && awready;
      w_now  = wvalid && wready;
      ar_now = arvalid && arready;
      b_now  = bvalid && bready;
      r_now  = rvalid && rready;
      if (r_now)
        read_data = rdata;
      next_edge();
      if (!axi_rst_n || cycles > timeout_cycles) begin
        if (axi_rst_n)
          report_timeout($sformatf("write and read of 0x%04h did not finish", addr));
        drop_all();
        return;
      end
      if (aw_now) begin
        aw_ok   = 1;
        awvalid = 0;
      end
      if (w_now) begin
        w_ok   = 1;
        wvalid = 0;
      end
      if (ar_now) begin
        ar_ok   = 1;
        arvalid = 0;
      end
      if (b_now) begin
        b_at   = cycles;
        bready = 0;
      end
      if (r_now) begin
        r_at   = cycles;
        rready = 0;
      end
    end
    write_first = (b_at < r_at);
    done        = aw_ok && w_ok && ar_ok;
  endtask

  // --------------------------------------------------------------------------
  // Request server
  // --------------------------------------------------------------------------

  // Every access goes through one process, so each bus sequence exists once
  localparam int REQ_WRITE      = 0;
  localparam int REQ_READ       = 1;
  localparam int REQ_WRITE_READ = 2;

  bit          req_pending = 0;
  int          req_kind    = 0;
  logic [15:0] req_addr    = 0;
  logic [31:0] req_data    = 0;
  logic [3:0]  req_strb    = 0;
  logic [31:0] ans_data    = 0;
  logic [1:0]  ans_resp    = 0;
  bit          ans_done    = 0;
  bit          ans_order   = 0;

  initial begin
    forever begin
      wait (req_pending);
      case (req_kind)
        REQ_WRITE:  do_write(req_addr, req_data, req_strb, ans_resp, ans_done);
        REQ_READ:   do_read(req_addr, ans_data, ans_resp, ans_done);
        default:    do_write_and_read(req_addr, req_data, ans_data, ans_order, ans_done);
      endcase
      req_pending = 0;
    end
  end

  task automatic request(input int kind, input logic [15:0] addr, input logic [31:0] data,
                         input logic [3:0] strb);
    while (busy)
      @(negedge aclk);
    busy        = 1;
    req_kind    = kind;
    req_addr    = addr;
    req_data    = data;
    req_strb    = strb;
    req_pending = 1;
    wait (!req_pending);
    busy = 0;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done);
    request(REQ_WRITE, addr, data, strb);
    resp = ans_resp;
    done = ans_done;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done);
    request(REQ_READ, addr, 0, 0);
    data = ans_data;
    resp = ans_resp;
    done = ans_done;
  endtask

  task automatic write_and_read(input logic [15:0] addr, input logic [31:0] data,
                                output logic [31:0] read_data, output bit write_first, output bit done);
    request(REQ_WRITE_READ, addr, data, 4'hF);
    read_data   = ans_data;
    write_first = ans_order;
    done        = ans_done;
  endtask

  function automatic void report_timeout(string text);
    last_timed_out = 1;
    tb_error({"AXI ", text});
  endfunction

endmodule
