// ----------------------------------------------------------------------------
// reg_agent.sv : register port master, four-phase handshake
// ----------------------------------------------------------------------------

module reg_agent (
  input  logic        clk,
  input  logic        reset_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import ite_model_pkg::*;

  int max_cycles;
  int cycles_taken;
  int ack_hold;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    max_cycles = 600;
    ack_hold = 0;
  end

  // Inputs change and outputs are read at the falling edge, away from the
  // edge at which the engine samples.
  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done, input bit at_once = 0);
    int count;
    done = 0;
    read_data = '0;
    cycles_taken = 0;
    if (!at_once) begin
      @(negedge clk);
    end
    count = 0;
    while (reg_ack || !reset_n) begin
      @(negedge clk);
      count++;
      if (count > max_cycles) begin
        report_error($sformatf("register port: reg_ack stays high before an access to 0x%03h (interface 7.1)", address));
        return;
      end
    end
    reg_req = 1'b1;
    reg_write = is_write;
    reg_addr = address;
    reg_wdata = data;
    count = 0;
    do begin
      @(negedge clk);
      count++;
      if (!reset_n) begin
        reg_req = 1'b0;
        return;
      end
      if (count > max_cycles) begin
        report_error($sformatf("register port: no reg_ack within %0d cycles for %s 0x%03h (interface 7.1)",
                               max_cycles, is_write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    cycles_taken = count;
    repeat (ack_hold) begin
      @(negedge clk);
      if (!reset_n) begin
        return;
      end
    end
    reg_req = 1'b0;
    count = 0;
    do begin
      @(negedge clk);
      count++;
      if (!reset_n) begin
        return;
      end
      if (count > max_cycles) begin
        report_error($sformatf("register port: reg_ack stays high after reg_req fell, access to 0x%03h (interface 7.1)",
                               address));
        return;
      end
    end while (reg_ack);
    done = 1;
  endtask

  // Reset of the register master with its domain
  always @(negedge clk) begin
    if (!reset_n) begin
      reg_req = 1'b0;
    end
  end

endmodule
