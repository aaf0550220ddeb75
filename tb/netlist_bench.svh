// DUT PORTS
logic         clk = 0;
logic         rst_n = 0;
logic         reg_clk = 0;
logic         reg_rst_n = 0;
logic         tri_valid = 0;
logic         tri_ready;
logic [295:0] tri_data = '0;
logic [1:0]   drn_req_valid = '0;
logic [1:0]   drn_req_ready;
logic [15:0]  drn_req_tile = '0;
logic [1:0]   drn_rsp_valid;
logic [1:0]   drn_rsp_ready = '0;
logic [15:0]  drn_rsp_tile;
logic [127:0] drn_rsp_entry;
logic [1:0]   drn_rsp_last;
logic [1:0]   drn_rsp_empty;
logic         reg_req = 0;
logic         reg_we = 0;
logic [3:0]   reg_addr = '0;
logic [31:0]  reg_wdata = '0;
logic         reg_ack;
logic [31:0]  reg_rdata;
logic         scan_en = 0;
logic [16:0]  scan_in = '0;
logic [16:0]  scan_out;

uakari_crw dut (.*);

// ERRORS AND VERDICT
int errors = 0;

function automatic void fail(string text);
  errors++;
  if (errors <= 20) $display("%0t ERROR %s", $realtime, text);
endfunction

task automatic end_run();
  if (errors > 0) begin
    $display("%0d errors", errors);
    $display("BENCH FAIL");
  end else begin
    $display("BENCH PASS");
  end
  $finish;
endtask

// REGISTER PORT
localparam logic [3:0] ORIGIN = 4'h0, STATUS = 4'h1;

task automatic register_access(bit write, logic [3:0] address, logic [31:0] data, output logic [31:0] value);
  @(negedge reg_clk);
  reg_addr = address;
  reg_we = write;
  reg_wdata = data;
  reg_req = 1;
  value = 'x;
  for (int cycle = 0; cycle < 60 && reg_ack !== 1'b1; cycle++) @(negedge reg_clk);
  if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for an access to %h", address));
  value = reg_rdata;
  reg_req = 0;
  for (int cycle = 0; cycle < 60 && reg_ack !== 1'b0; cycle++) @(negedge reg_clk);
  if (reg_ack !== 1'b0) fail($sformatf("reg_ack stayed high after an access to %h", address));
endtask
