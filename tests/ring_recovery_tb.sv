// Release 3.0's filter beside release 1.3's, with the bank turn upset and no reset after.
`timescale 1ns/1ps
module ring_recovery_tb;
  import rtu_pkg::*;

  localparam real PERIOD_NS = 6.666;
  localparam int BANKS = 4;
  localparam int UPSETS = 4;  // no bit, two bits, every bit, one-hot moved by two

  logic clk;
  logic rst_n;

  // STIMULUS
  logic                   smp_valid;
  logic                   smp_first;
  logic [TILE_SMP_W-1:0]  smp_data;
  logic [TAPS*COEF_W-1:0] coef;
  logic [2:0]             shift;

  // OUTPUTS
  logic                   cand_valid;
  logic                   cand_first;
  logic [RING_DATA_W-1:0] cand_data;
  logic                   ref_valid;
  logic                   ref_first;
  logic [RING_DATA_W-1:0] ref_data;

  rtu_filter cand (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .coef      (coef),
    .shift     (shift),
    .kept_valid(cand_valid),
    .kept_first(cand_first),
    .kept_data (cand_data)
  );

  ref_rtu_filter reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .coef      (coef),
    .shift     (shift),
    .kept_valid(ref_valid),
    .kept_first(ref_first),
    .kept_data (ref_data)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // SETTINGS
  int window;
  int rounds;
  int gap;

  initial begin
    if (!$value$plusargs("window=%d", window)) begin
      $display("RING RECOVERY FAIL: no +window given");
      $finish;
    end
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 5;
    if (!$value$plusargs("gap=%d", gap)) gap = 3 * window;
  end

  // CYCLE COUNT
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // UPSET RECORD
  // An upset is held in cycle upset_cycle, so mismatches may appear from
  // the cycle after it up to upset_cycle + window.
  int upset_count;
  int upset_cycle;
  int upset_kind [$];
  int upset_at [$];
  int upset_mismatches [$];
  int upset_last [$];
  bit upset_held [$];
  bit upset_one_hot [$];
  int compared;
  int late_mismatches;
  int first_late;

  function automatic logic [BANKS-1:0] rotate_two(input logic [BANKS-1:0] value);
    return {value[1:0], value[3:2]};
  endfunction

  // COMPARISON
  always @(negedge clk) begin
    if (rst_n) begin
      compared++;
      if (cand_valid !== ref_valid || cand_first !== ref_first || cand_data !== ref_data) begin
        if (upset_count > 0 && cycle - upset_cycle <= window) begin
          upset_mismatches[upset_count-1]++;
          upset_last[upset_count-1] = cycle - upset_cycle;
        end else begin
          if (late_mismatches < 5) begin
            $display("ERROR cycle %0d, %0d after upset %0d: valid %b/%b first %b/%b data %h/%h", cycle,
                     cycle - upset_cycle, upset_count, cand_valid, ref_valid, cand_first, ref_first,
                     cand_data, ref_data);
          end
          if (late_mismatches == 0) first_late = cycle;
          late_mismatches++;
        end
      end

      // The ring must stand one-hot from the third cycle after an upset on.
      if (upset_count > 0 && cycle - upset_cycle >= 3 && !$onehot(cand.turn)) begin
        upset_one_hot[upset_count-1] = 0;
      end
    end
  end

  // UPSET
  // The turn is forced in the high phase and released in the low phase,
  // so the bank gates' latches pass the forced value and the ring's own
  // register steps from it at the next edge, as after a scan shift.
  task automatic upset(input int kind);
    logic [BANKS-1:0] turn_value;
    logic [BANKS-1:0] last_value;
    @(posedge clk);
    #(PERIOD_NS / 8);
    case (kind)
      0: begin
        turn_value = 4'b0000;
        last_value = 4'b0000;
      end
      1: begin
        turn_value = 4'b0110;
        last_value = 4'b1001;
      end
      2: begin
        turn_value = 4'b1111;
        last_value = 4'b1111;
      end
      default: begin
        turn_value = rotate_two(cand.turn);
        last_value = rotate_two(cand.last_turn);
      end
    endcase
    force cand.turn = turn_value;
    force cand.last_turn = last_value;
    upset_cycle = cycle;
    upset_kind.push_back(kind);
    upset_at.push_back(cycle);
    upset_mismatches.push_back(0);
    upset_last.push_back(-1);
    upset_one_hot.push_back(1);
    upset_held.push_back(0);
    upset_count++;
    @(negedge clk);
    #(PERIOD_NS / 8);
    release cand.turn;
    release cand.last_turn;

    // The released register keeps the forced value until the next edge.
    #(PERIOD_NS / 8);
    upset_held[upset_count-1] = cand.turn === turn_value && cand.last_turn === last_value;
  endtask

  // SAMPLES
  // A crossing of four beats with beat 0 marked, one crossing in eight
  // invalid with zero samples. Small samples and the largest shift keep
  // most energies below saturation, so that time peaks are common.
  int   beat;
  logic valid_next;

  always @(negedge clk) begin
    valid_next = beat == 0 ? ($urandom % 8) != 0 : smp_valid;
    smp_valid <= valid_next;
    smp_first <= beat == 0;
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      smp_data[lane*SAMPLE_W +: SAMPLE_W] <= valid_next ? SAMPLE_W'($urandom % 256) : '0;
    end
    beat <= (beat + 1) % 4;
  end

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    cycle = 0;
    beat = 0;
    smp_valid = 1'b1;
    smp_first = 1'b0;
    smp_data = '0;
    upset_count = 0;
    upset_cycle = 0;
    compared = 0;
    late_mismatches = 0;
    first_late = -1;
    #1;
    for (int index = 0; index < TAPS; index++) begin
      coef[index*COEF_W +: COEF_W] = COEF_W'(1 + $urandom % 15);
    end
    shift = 3'd7;
    repeat (4) @(posedge clk);
    #(PERIOD_NS / 4);
    rst_n = 1'b1;

    repeat (gap) @(posedge clk);
    for (int round = 0; round < rounds; round++) begin
      for (int kind = 0; kind < UPSETS; kind++) begin
        upset(kind);
        repeat (gap + $urandom % 8) @(posedge clk);
      end
    end
    @(negedge clk);
    #1;
    report();
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 100000);
    $display("RING RECOVERY FAIL: watchdog expired at cycle %0d", cycle);
    $finish;
  end

  // RESULT
  task automatic report();
    int errors;
    int quiet;
    int unheld;
    int not_one_hot;
    int longest;
    errors = late_mismatches;
    quiet = 0;
    unheld = 0;
    not_one_hot = 0;
    longest = -1;
    for (int index = 0; index < upset_count; index++) begin
      $display("upset %0d kind %0d at cycle %0d: %0d mismatches, last at +%0d, force %0s, ring %0s", index,
               upset_kind[index], upset_at[index], upset_mismatches[index], upset_last[index],
               upset_held[index] ? "held" : "NOT HELD", upset_one_hot[index] ? "one-hot by +3" : "NOT ONE-HOT");
      if (upset_mismatches[index] == 0) begin
        $display("ERROR upset %0d at cycle %0d changed no output", index, upset_at[index]);
        quiet++;
      end
      if (!upset_held[index]) unheld++;
      if (!upset_one_hot[index]) not_one_hot++;
      if (upset_last[index] > longest) longest = upset_last[index];
    end
    errors += quiet + unheld + not_one_hot;
    if (upset_count == 0 || upset_count != rounds * UPSETS || compared == 0) errors++;
    $display("%s: %0d upsets, %0d cycles compared, last mismatch %0d cycles after an upset (window %0d), %0d after the window (first at cycle %0d), %0d upsets without a mismatch, %0d forces not held, %0d rings not one-hot by +3",
             errors == 0 ? "RING RECOVERY PASS" : "RING RECOVERY FAIL", upset_count, compared, longest, window,
             late_mismatches, first_late, quiet, unheld, not_one_hot);
  endtask

endmodule
