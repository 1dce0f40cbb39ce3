// Register port host and its four-phase monitor

localparam int ACK_TIMEOUT = 5000;

bit port_busy = 1'b0;

task automatic host_step();
  @(posedge host_clk);
  #(HOST_DRIVE_DELAY_NS);
endtask

task automatic host_steps(input int count);
  repeat (count) host_step();
endtask

task automatic claim_port();
  while (port_busy)
    host_step();
  port_busy = 1'b1;
endtask

task automatic release_port();
  port_busy = 1'b0;
endtask

// One access from the current host drive point; reports a missing acknowledge
task automatic reg_access_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acked);
  int waited;
  reg_write = write;
  reg_addr = addr;
  reg_wdata = wdata;
  reg_req = 1'b1;
  rdata = '0;

  waited = 0;
  do begin
    host_step();
    waited++;
  end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
  acked = reg_ack === 1'b1;
  if (!acked)
    fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", addr));
  rdata = reg_rdata;
  reg_req = 1'b0;

  waited = 0;
  while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
    host_step();
    waited++;
  end
  if (reg_ack !== 1'b0)
    fail($sformatf("reg_ack stays high after the request for %h was lowered", addr));
endtask

task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
  bit acked;
  claim_port();
  host_step();
  reg_access_now(write, addr, wdata, rdata, acked);
  release_port();
endtask

task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data);
  logic [31:0] unused;
  reg_access(1'b1, addr, data, unused);
endtask

task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data);
  reg_access(1'b0, addr, '0, data);
endtask

// A write's acknowledge carries what a read of its address returned just before the write
task automatic reg_wr_expect_before(input logic [11:0] addr, input logic [31:0] data,
                                    input logic [31:0] previous, input string what);
  logic [31:0] rdata;
  reg_access(1'b1, addr, data, rdata);
  if (rdata !== previous)
    fail($sformatf("%s: write of %h acknowledged with reg_rdata %h, expected %h", what, addr, rdata, previous));
endtask

task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                          input logic [31:0] mask, input string what);
  logic [31:0] data;
  reg_rd(addr, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, addr, expected, mask));
endtask

task automatic reg_expect_bit(input logic [11:0] addr, input int position, input bit expected,
                              input string what);
  reg_expect(addr, 32'(expected) << position, 32'd1 << position, what);
endtask

// Four-phase rules, sampled at the falling edge. The host reacts right after the
// rising edge, so an acknowledge edge is judged against the previous request sample.
bit host_reset_last = 1'b1;
bit req_last = 1'b0;
bit ack_last = 1'b0;
bit request_acked = 1'b0;
logic [31:0] rdata_last = '0;
bit rdata_sampled = 1'b0;

always @(negedge host_clk) begin
  bit reset_window;
  bit reset_rose;
  reset_window = !host_rst_n || host_reset_last;
  reset_rose = !host_rst_n && !host_reset_last;
  host_reset_last = !host_rst_n;

  // reg_rdata loads only at the edge that raises reg_ack, in every cycle and through resets.
  // A host reset asserted right after that edge clears reg_ack before this sample.
  if (rdata_sampled && reg_rdata !== rdata_last && !(reg_ack === 1'b1 && !ack_last) && !reset_rose)
    fail($sformatf("reg_rdata changed from %h to %h with no acknowledge rising", rdata_last, reg_rdata));
  rdata_sampled = 1'b1;

  if (!host_rst_n && reg_ack !== 1'b0)
    fail("reg_ack not low during host reset");
  if (!reset_window) begin
    if ($isunknown(reg_ack))
      fail("reg_ack unknown");
    if (reg_req && !req_last)
      request_acked = 1'b0;
    if (reg_ack === 1'b1 && !ack_last) begin
      if (!req_last)
        fail("reg_ack raised with no request");
      if (request_acked)
        fail("second acknowledge for one request");
      request_acked = 1'b1;
    end
    if (reg_ack !== 1'b1 && ack_last && req_last)
      fail("reg_ack dropped while the request was still high");
  end else begin
    request_acked = 1'b0;
  end

  req_last = reg_req;
  ack_last = reg_ack === 1'b1;
  rdata_last = reg_rdata;
end
