// Macro unknown-value bench

`timescale 1ps/1ps

module macro_x_tb;

  logic        rclk = 1'b0;
  logic        wclk = 1'b0;
  logic        ren = 1'b0;
  logic        wen = 1'b0;
  logic [6:0]  raddr = '0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  wire  [63:0] rdata;
  int          cases = 0;
  int          failures = 0;

  fakeregfile_128x64 macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

  function automatic logic [63:0] background(input int address);
    return {32'h5A5A_0F0F ^ 32'(address), 32'hC3C3_3C3C ^ 32'(address)};
  endfunction

  task automatic write(input logic enable, input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    wen = enable;
    waddr = address;
    wdata = data;
    wmask = mask;
    #100 wclk = 1'b1;
    #100 wclk = 1'b0;
    wen = 1'b0;
  endtask

  task automatic read(input logic enable, input logic [6:0] address);
    ren = enable;
    raddr = address;
    #100 rclk = 1'b1;
    #100 rclk = 1'b0;
    ren = 1'b0;
  endtask

  // Restore a word, then read another one so that the read port holds known data
  task automatic restore(input int address);
    write(1'b1, 7'(address), background(address), '1);
    read(1'b1, 7'(address ^ 1));
  endtask

  task automatic expect_unknown(input string name, input logic [63:0] value);
    cases++;
    if (^value === 1'bx) begin
      $display("macro: %s shows X: pass", name);
    end else begin
      $display("macro: %s hidden, read %h: FAIL", name, value);
      failures++;
    end
  endtask

  initial begin
    logic [63:0] data;

    $display("macro: checking that the model passes unknown pins on");

    // Never written word
    read(1'b1, 7'd100);
    expect_unknown("word never written", rdata);

    // Known contents
    for (int address = 0; address < 128; address++)
      write(1'b1, 7'(address), background(address), '1);

    // Unknown write enable
    restore(5);
    write(1'bx, 7'd5, ~background(5), '1);
    read(1'b1, 7'd5);
    expect_unknown("unknown write enable", rdata);

    // Unknown write address bit, selecting word 2 or 18
    restore(2);
    write(1'b1, 7'b00x0010, ~background(2), '1);
    read(1'b1, 7'd2);
    expect_unknown("unknown write address bit", rdata);

    // Unknown write mask bit
    restore(9);
    write(1'b1, 7'd9, ~background(9), 64'bx << 3);
    read(1'b1, 7'd9);
    expect_unknown("unknown write mask bit", rdata);

    // Unknown write data bit
    restore(11);
    data = background(11);
    data[7] = 1'bx;
    write(1'b1, 7'd11, data, '1);
    read(1'b1, 7'd11);
    expect_unknown("unknown write data bit", rdata);

    // Unknown write clock edge
    restore(13);
    wen = 1'b1;
    waddr = 7'd13;
    wdata = ~background(13);
    wmask = '1;
    #100 wclk = 1'bx;
    #100 wclk = 1'b0;
    wen = 1'b0;
    read(1'b1, 7'd13);
    expect_unknown("unknown write clock", rdata);

    // Unknown read enable
    restore(20);
    read(1'bx, 7'd20);
    expect_unknown("unknown read enable", rdata);

    // Unknown read address bit, selecting word 20 or 21
    restore(20);
    read(1'b1, 7'b001010x);
    expect_unknown("unknown read address bit", rdata);

    if (failures)
      $display("MACRO FAIL in %0d of %0d cases", failures, cases);
    else
      $display("MACRO PASS %0d cases", cases);
    $finish;
  end

endmodule
