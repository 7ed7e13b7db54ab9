// ----------------------------------------------------------------------------
// reciprocal_tb.sv  Every sum through the reciprocal against floor division
// ----------------------------------------------------------------------------

module reciprocal_tb;

  parameter int SUM_WIDTH = 18;

  localparam int Latency = 8;

  logic                 clk = 1'b0;
  logic [SUM_WIDTH-1:0] sum = '0;
  logic [16:0]          recip;
  logic [2:0]           shift;

  aaf_reciprocal #(
    .SUM_WIDTH (SUM_WIDTH)
  ) dut (
    .clk   (clk),
    .sum   (sum),
    .recip (recip),
    .shift (shift)
  );

  function automatic void reference(input longint total, output int want_recip, output int want_shift);
    longint limited = (total < 1024) ? 1024 : total;
    int     power   = 10;
    for (int bit_index = 11; bit_index <= 17; bit_index++) begin
      if (limited >= (longint'(1) << bit_index)) power++;
    end
    want_recip = int'((longint'(1) << (power + 16)) / limited);
    want_shift = power - 10;
  endfunction

  initial begin
    longint half    = longint'(1) << (SUM_WIDTH - 1);
    longint history [$];
    longint errors  = 0;
    longint checked = 0;
    int     want_recip;
    int     want_shift;

    for (longint total = -half; total < half + Latency; total++) begin
      longint applied = (total < half) ? total : 0;
      sum = SUM_WIDTH'(applied);
      history.push_back(applied);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (history.size() >= Latency) begin
        longint oldest = history.pop_front();
        reference(oldest, want_recip, want_shift);
        checked++;
        if (recip != 17'(want_recip) || shift != 3'(want_shift)) begin
          if (errors < 10) begin
            $display("ERROR sum %0d: R %0d e %0d, expected %0d %0d", oldest, recip, shift,
                     want_recip, want_shift);
          end
          errors++;
        end
      end
    end
    $display("reciprocal, %0d-bit sums: %0d checked, %0d errors", SUM_WIDTH, checked, errors);
    $finish;
  end

endmodule
