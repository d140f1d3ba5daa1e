// Reference copy of rtu_region beside the candidate, with their outputs compared at every clock edge.
module diff_region
  import rtu_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  smp_valid,
  input logic                  smp_first,
  input logic [SLOT_W-1:0]     smp_slot,
  input logic [SMP_DATA_W-1:0] smp_data,
  input logic                  nbr_e_valid,
  input logic                  nbr_e_first,
  input logic [NBR_DATA_W-1:0] nbr_e_data,
  input logic                  nbr_w_valid,
  input logic                  nbr_w_first,
  input logic [NBR_DATA_W-1:0] nbr_w_data,
  input logic                  l1a,
  input logic                  ro_valid,
  input logic                  ro_first,
  input logic [RO_DATA_W-1:0]  ro_data,
  input logic                  hit_valid,
  input logic                  hit_first,
  input logic [HIT_DATA_W-1:0] hit_data,
  input logic                  pclk,
  input logic                  presetn,
  input logic [15:0]           paddr,
  input logic                  psel,
  input logic                  penable,
  input logic                  pwrite,
  input logic [31:0]           pwdata,
  input logic [31:0]           prdata,
  input logic                  pready,
  input logic                  pslverr,
  input logic                  scan_en,
  input logic                  test_mode,
  input logic [8:0]            scan_in,
  input logic [8:0]            scan_out
);

  localparam int WIDEST = 512;
  localparam int SHOWN = 10;

  // REFERENCE
  logic                  ref_nbr_w_valid;
  logic                  ref_nbr_w_first;
  logic [NBR_DATA_W-1:0] ref_nbr_w_data;
  logic                  ref_ro_valid;
  logic                  ref_ro_first;
  logic [RO_DATA_W-1:0]  ref_ro_data;
  logic                  ref_hit_valid;
  logic                  ref_hit_first;
  logic [HIT_DATA_W-1:0] ref_hit_data;
  logic [31:0]           ref_prdata;
  logic                  ref_pready;
  logic                  ref_pslverr;
  logic [8:0]            ref_scan_out;

  ref_rtu_region u_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_slot   (smp_slot),
    .smp_data   (smp_data),
    .nbr_e_valid(nbr_e_valid),
    .nbr_e_first(nbr_e_first),
    .nbr_e_data (nbr_e_data),
    .nbr_w_valid(ref_nbr_w_valid),
    .nbr_w_first(ref_nbr_w_first),
    .nbr_w_data (ref_nbr_w_data),
    .l1a        (l1a),
    .ro_valid   (ref_ro_valid),
    .ro_first   (ref_ro_first),
    .ro_data    (ref_ro_data),
    .hit_valid  (ref_hit_valid),
    .hit_first  (ref_hit_first),
    .hit_data   (ref_hit_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (ref_prdata),
    .pready     (ref_pready),
    .pslverr    (ref_pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (ref_scan_out)
  );

  // Both copies must agree on the port widths, or the comparison below
  // would cut or pad a bus without a word.
  initial begin
    if (ref_rtu_pkg::SLOT_W != SLOT_W || ref_rtu_pkg::SMP_DATA_W != SMP_DATA_W || ref_rtu_pkg::NBR_DATA_W != NBR_DATA_W
        || ref_rtu_pkg::RO_DATA_W != RO_DATA_W || ref_rtu_pkg::HIT_DATA_W != HIT_DATA_W) begin
      $display("DIFF ERROR: the reference and the candidate differ in their port widths");
      $fatal(1);
    end
  end

  // MASKS
  // An output named by +diff_free=NAME is compared only where its valid is
  // high. The list of names is kept by the script that runs this bench.
  bit free_nbr_w_first;
  bit free_nbr_w_data;
  bit free_hit_first;
  bit free_ro_first;
  bit free_ro_data;

  initial begin
    free_nbr_w_first = $test$plusargs("diff_free=nbr_w_first");
    free_nbr_w_data = $test$plusargs("diff_free=nbr_w_data");
    free_hit_first = $test$plusargs("diff_free=hit_first");
    free_ro_first = $test$plusargs("diff_free=ro_first");
    free_ro_data = $test$plusargs("diff_free=ro_data");
  end

  // COMPARISON
  longint clk_cycles;
  longint pclk_cycles;
  longint mismatches;
  longint output_mismatches [string];
  string  output_first [string];

  initial begin
    clk_cycles = 0;
    pclk_cycles = 0;
    mismatches = 0;
  end

  // Every output's first mismatch is shown, and the first few of all.
  function automatic void compare(input string name, input string domain, input longint cycle, input int width,
                                  input logic [WIDEST-1:0] reference, input logic [WIDEST-1:0] candidate);
    string where;
    if (reference === candidate) return;
    mismatches++;
    where = $sformatf("%s cycle %0d (%0.3f ns)", domain, cycle, $realtime);
    if (!output_mismatches.exists(name)) begin
      output_mismatches[name] = 0;
      output_first[name] = where;
    end
    if (output_mismatches[name] == 0 || mismatches <= SHOWN) begin
      $display("DIFF MISMATCH %s in %s, %0d bits: reference %0h candidate %0h differ in %0h",
               name, where, width, reference, candidate, reference ^ candidate);
    end
    output_mismatches[name]++;
  endfunction

  // The values are taken at the rising edge, as a register outside would
  // take them, so the cycle number is that of the cycle that the edge ends.
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    compare("nbr_w_valid", "clk", clk_cycles, 1, WIDEST'(ref_nbr_w_valid), WIDEST'(nbr_w_valid));
    if (!free_nbr_w_first || ref_nbr_w_valid || nbr_w_valid) begin
      compare("nbr_w_first", "clk", clk_cycles, 1, WIDEST'(ref_nbr_w_first), WIDEST'(nbr_w_first));
    end
    if (!free_nbr_w_data || ref_nbr_w_valid || nbr_w_valid) begin
      compare("nbr_w_data", "clk", clk_cycles, NBR_DATA_W, WIDEST'(ref_nbr_w_data), WIDEST'(nbr_w_data));
    end
    compare("ro_valid", "clk", clk_cycles, 1, WIDEST'(ref_ro_valid), WIDEST'(ro_valid));
    if (!free_ro_first || ref_ro_valid || ro_valid) begin
      compare("ro_first", "clk", clk_cycles, 1, WIDEST'(ref_ro_first), WIDEST'(ro_first));
    end
    if (!free_ro_data || ref_ro_valid || ro_valid) begin
      compare("ro_data", "clk", clk_cycles, RO_DATA_W, WIDEST'(ref_ro_data), WIDEST'(ro_data));
    end
    compare("hit_valid", "clk", clk_cycles, 1, WIDEST'(ref_hit_valid), WIDEST'(hit_valid));
    if (!free_hit_first || ref_hit_valid || hit_valid) begin
      compare("hit_first", "clk", clk_cycles, 1, WIDEST'(ref_hit_first), WIDEST'(hit_first));
    end
    compare("hit_data", "clk", clk_cycles, HIT_DATA_W, WIDEST'(ref_hit_data), WIDEST'(hit_data));
    compare("scan_out[7:0]", "clk", clk_cycles, 8, WIDEST'(ref_scan_out[7:0]), WIDEST'(scan_out[7:0]));
  end

  always @(posedge pclk) begin
    pclk_cycles <= pclk_cycles + 1;
    compare("prdata", "pclk", pclk_cycles, 32, WIDEST'(ref_prdata), WIDEST'(prdata));
    compare("pready", "pclk", pclk_cycles, 1, WIDEST'(ref_pready), WIDEST'(pready));
    compare("pslverr", "pclk", pclk_cycles, 1, WIDEST'(ref_pslverr), WIDEST'(pslverr));
    compare("scan_out[8]", "pclk", pclk_cycles, 1, WIDEST'(ref_scan_out[8]), WIDEST'(scan_out[8]));
  end

  // SUMMARY
  final begin
    foreach (output_mismatches[name]) begin
      $display("DIFF OUTPUT %s: %0d mismatches, the first in %s", name, output_mismatches[name], output_first[name]);
    end
    $display("DIFF RESULT %0d clk cycles, %0d pclk cycles, %0d mismatches", clk_cycles, pclk_cycles, mismatches);
  end

endmodule

bind rtu_region diff_region u_diff (.*);
