// ----------------------------------------------------------------------------
// scrb_tb_pkg.sv  Testbench read items and reports
// ----------------------------------------------------------------------------

package scrb_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import scrb_ref_pkg::*;

  localparam int ERROR_PRINT_LIMIT = 40;

  // Error kinds of a read
  localparam int ERR_NONE      = 0;
  localparam int ERR_DEVICE    = 1;
  localparam int ERR_TWO       = 2;
  localparam int ERR_SPLIT     = 3;
  localparam int ERR_GARBAGE   = 4;
  localparam int ERR_ONES      = 5;
  localparam int ERR_BAD_FIRST = 6;

  // One line read by the controller model
  typedef struct {
    addr_t      addr;
    addr_t      addr2;
    logic [7:0] id;
    bit         patrol;
    int         err_kind;
    int         dev_a;
    int         dev_b;
    int         err_halves;
    int         lead;
    int         gap;
    int         after;
    bit         send_first;
    bit         send_second;
    bit         snoop_en;
    int         snoop_off;
  } rd_item_t;

  // Controller ports in one cycle, kept for the directed tests
  typedef struct {
    longint cycle;
    bit     rd_accept;
    bit     rd_last;
    addr_t  rd_addr;
    bit     wb_valid;
    bit     wb_ready;
    bit     wb_last;
    addr_t  wb_addr;
    bit     snp_valid;
    addr_t  snp_addr;
  } port_sample_t;

  int unsigned error_count = 0;

  // --------------------------------------------------------------------------
  // Read items
  // --------------------------------------------------------------------------

  function automatic rd_item_t read_item(addr_t a);
    /* verilator no_inline_task */
    rd_item_t item;
    item.addr        = a;
    item.addr2       = a;
    item.id          = 8'($urandom_range(255));
    item.patrol      = 0;
    item.err_kind    = ERR_NONE;
    item.dev_a       = 0;
    item.dev_b       = 1;
    item.err_halves  = 3;
    item.lead        = 0;
    item.gap         = 0;
    item.after       = 0;
    item.send_first  = 1;
    item.send_second = 1;
    item.snoop_en    = 0;
    item.snoop_off   = 0;
    return item;
  endfunction

  function automatic rd_item_t corrected_item(addr_t a, int device);
    /* verilator no_inline_task */
    rd_item_t item;
    item            = read_item(a);
    item.err_kind   = ERR_DEVICE;
    item.dev_a      = device;
    item.err_halves = 3;
    return item;
  endfunction

  function automatic rd_item_t uncorrectable_item(addr_t a);
    /* verilator no_inline_task */
    rd_item_t item;
    item          = read_item(a);
    item.err_kind = ERR_SPLIT;
    item.dev_a    = $urandom_range(7);
    item.dev_b    = (item.dev_a + 1 + $urandom_range(7)) % 10;
    return item;
  endfunction

  // --------------------------------------------------------------------------
  // Reports
  // --------------------------------------------------------------------------

  // The report lives in a class so that its body is compiled once
  class tb_report;
    static function void error(string text);
      error_count++;
      if (error_count <= ERROR_PRINT_LIMIT)
        $display("ERROR %0.1f ns: %s", $realtime, text);
      else if (error_count == ERROR_PRINT_LIMIT + 1)
        $display("ERROR further errors are counted but not printed");
    endfunction

    static function void note(string text);
      $display("NOTE  %0.1f ns: %s", $realtime, text);
    endfunction
  endclass

  function automatic void tb_error(string text);
    tb_report::error(text);
  endfunction

  function automatic void tb_note(string text);
    tb_report::note(text);
  endfunction

  function automatic void tb_check(bit condition, string text);
    if (!condition)
      tb_report::error(text);
  endfunction

endpackage
