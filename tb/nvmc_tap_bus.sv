// ----------------------------------------------------------------------------
// nvmc_tap_bus.sv : IEEE 1149.1 TAP driver for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// TMS and TDI change at the falling edge of tck; TDO is sampled at the
// rising edge.
interface nvmc_tap_bus (
  input logic tck
);

  import nvmc_tb_pkg::*;

  logic tms;
  logic tdi;
  logic tdo;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic clock_tms(input logic value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  // five TMS ones reach Test-Logic-Reset from any state; then Run-Test/Idle
  task automatic reset();
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) clock_tms(1'b0);
  endtask

  // From Run-Test/Idle through Shift, back to Run-Test/Idle
  task automatic shift(input bit instruction, input int width, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    data_out = '0;
    clock_tms(1'b1);
    if (instruction) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < width; i++) begin
      @(negedge tck);
      tms = (i == width - 1);
      tdi = data_in[i];
      @(posedge tck);
      data_out[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;

    shift(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic data(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, width, data_in, data_out);
  endtask

endinterface
