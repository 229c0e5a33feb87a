// Register file macro model for four-state simulation

// Unlike the functional model, an unknown enable, clock, address, mask or
// data bit never leaves the array or the read port looking valid: every
// word that the access may touch takes X in each bit that may change.
// While xprop_pkg::armed is set, the model also reports X on an enable or
// clock, and on an address, mask or data pin that an enable may use.

`timescale 1ps/1ps

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  import xprop_pkg::*;

  reg [63:0] memory [0:127];
  reg        wclk_last = 1'b0;
  reg        rclk_last = 1'b0;

  initial rdata_out = {64{1'bx}};

  function sure(input value);
    sure = (value === 1'b0 || value === 1'b1);
  endfunction

  // Keep only the bits on which two possible values agree
  function [63:0] merge(input [63:0] first, input [63:0] second);
    merge = first ^ ((first ^ second) & {64{1'bx}});
  endfunction

  // Apply a write mask, an unknown mask bit giving X where the old and new
  // bits differ. The last term keeps a one that both values share.
  function [63:0] masked(input [63:0] old_word, input [63:0] data, input [63:0] mask);
    masked = (old_word & ~mask) | (data & mask) | (old_word & data);
  endfunction

  // Tell whether an address with unknown bits may select this word
  function may_select(input [6:0] address, input integer word);
    integer index;
    begin
      may_select = 1'b1;
      for (index = 0; index < 7; index = index + 1)
        if ((address[index] === 1'b0 && word[index]) || (address[index] === 1'b1 && !word[index]))
          may_select = 1'b0;
    end
  endfunction

  // Write in the NBA region, so that a read of the same edge gets the old word
  always @(wclk) begin : write_port
    reg certain;
    integer word;
    certain = wclk_last === 1'b0 && wclk === 1'b1 && wen_in === 1'b1;
    if (((wclk_last === 1'b0 && wclk !== 1'b0) || (!sure(wclk_last) && wclk === 1'b1)) && wen_in !== 1'b0) begin
      if (^waddr_in !== 1'bx)
        memory[waddr_in] <= certain ? masked(memory[waddr_in], wdata_in, wmask_in)
                                    : merge(memory[waddr_in], masked(memory[waddr_in], wdata_in, wmask_in));
      else
        for (word = 0; word < 128; word = word + 1)
          if (may_select(waddr_in, word))
            memory[word] <= merge(memory[word], masked(memory[word], wdata_in, wmask_in));
    end
    wclk_last = wclk;
  end

  // Read
  always @(rclk) begin : read_port
    reg certain;
    reg first;
    reg [63:0] word_read;
    integer word;
    certain = rclk_last === 1'b0 && rclk === 1'b1 && ren_in === 1'b1;
    if (((rclk_last === 1'b0 && rclk !== 1'b0) || (!sure(rclk_last) && rclk === 1'b1)) && ren_in !== 1'b0) begin
      if (^raddr_in !== 1'bx) begin
        word_read = memory[raddr_in];
      end else begin
        first = 1'b1;
        for (word = 0; word < 128; word = word + 1) begin
          if (may_select(raddr_in, word)) begin
            word_read = first ? memory[word] : merge(word_read, memory[word]);
            first = 1'b0;
          end
        end
      end
      rdata_out <= #10 certain ? word_read : merge(rdata_out, word_read);
    end
    rclk_last = rclk;
  end

  // Report unknown pins
  always @(wclk or rclk or wen_in or ren_in or waddr_in or raddr_in or wmask_in or wdata_in) begin
    if (armed) begin
      if (!sure(wclk) || !sure(rclk) || !sure(wen_in) || !sure(ren_in))
        if (macro_unknown())
          $display("xprop: %0.1f ns: %m clock or enable unknown (wclk %b rclk %b wen_in %b ren_in %b)",
                   $realtime / 1000.0, wclk, rclk, wen_in, ren_in);
      if (wen_in !== 1'b0 && (^waddr_in === 1'bx || ^wmask_in === 1'bx || ^(wdata_in & wmask_in) === 1'bx))
        if (macro_unknown())
          $display("xprop: %0.1f ns: %m write address %b, mask or data unknown", $realtime / 1000.0, waddr_in);
      if (ren_in !== 1'b0 && ^raddr_in === 1'bx)
        if (macro_unknown())
          $display("xprop: %0.1f ns: %m read address %b unknown", $realtime / 1000.0, raddr_in);
    end
  end

endmodule
