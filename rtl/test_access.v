// Guard for the partitions' test starts. A write of 1 to MBIST_CTRL.START or TA_CTRL.GO is
// refused unless capture is idle, because the BIST ports must never meet a live read.
module test_access (
  input  wire        write,
  input  wire [9:0]  address,
  input  wire [31:0] wdata,
  input  wire [3:0]  wstrb,
  input  wire        run,
  input  wire        capture_idle,
  output wire        refused
);

  localparam [5:0] MBIST_CTRL = 6'h08;
  localparam [5:0] TA_CTRL    = 6'h0C;

  wire partition_window = address[9:8] == 2'b01;
  wire mbist_start = (address[5:0] == MBIST_CTRL) & wstrb[0] & wdata[0];
  wire access_go = (address[5:0] == TA_CTRL) & wstrb[2] & wdata[16];

  assign refused = write & partition_window & (mbist_start | access_go) & (run | ~capture_idle);

endmodule
