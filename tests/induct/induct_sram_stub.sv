// ----------------------------------------------------------------------------
// induct_sram_stub.sv  SRAM counter pins for the flag proof
// ----------------------------------------------------------------------------

// Both copies of scrb_mgmt take their SRAM counters from this module. Its
// outputs are free signals of induct_cnt_flop, shared by both copies, and
// the miter asserts that the two copies drive its inputs alike.
module scrb_cnt_sram #(
  parameter int ROW     = 0,
  parameter int INDEX_W = 6,
  parameter int COUNT_W = 10,
  parameter int EPOCH_W = 10,
  parameter int DATA_W  = 21,
  parameter int HEAD_W  = DATA_W - EPOCH_W - COUNT_W,
  parameter int KEY_W   = INDEX_W + HEAD_W - 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       clearing,
  input  logic [INDEX_W-1:0]         sweep_index,
  input  logic                       refresh,
  input  logic [EPOCH_W-1:0]         epoch,
  input  logic [COUNT_W-1:0]         threshold,
  input  logic                       event_valid,
  input  logic [KEY_W-1:0]           event_key,
  input  logic [33:0]                event_addr,
  input  logic [3:0]                 event_device,
  output logic                       event_drop,
  input  logic                       csr_start,
  input  logic                       csr_write,
  input  logic [INDEX_W-1:0]         csr_index,
  input  logic [HEAD_W+COUNT_W-1:0]  csr_wdata,
  output logic                       csr_done,
  output logic [DATA_W-1:0]          csr_rdata,
  output logic                       alarm_valid,
  output logic [33:0]                alarm_addr,
  output logic [3:0]                 alarm_device
);

  if (ROW != 0) begin : g_row
    assign event_drop   = induct_cnt_flop.row_event_drop;
    assign csr_done     = induct_cnt_flop.row_csr_done;
    assign csr_rdata    = induct_cnt_flop.row_csr_rdata;
    assign alarm_valid  = induct_cnt_flop.row_alarm_valid;
    assign alarm_addr   = induct_cnt_flop.row_alarm_addr;
    assign alarm_device = induct_cnt_flop.row_alarm_device;
  end else begin : g_bank
    assign event_drop   = induct_cnt_flop.bank_event_drop;
    assign csr_done     = induct_cnt_flop.bank_csr_done;
    assign csr_rdata    = induct_cnt_flop.bank_csr_rdata;
    assign alarm_valid  = induct_cnt_flop.bank_alarm_valid;
    assign alarm_addr   = induct_cnt_flop.bank_alarm_addr;
    assign alarm_device = induct_cnt_flop.bank_alarm_device;
  end

endmodule
