// COEF rewritten while the lock is held, with the kept Et of one tower checked in every crossing.
`timescale 1ns/1ps
module coef_write_tb;
  import rtu_pkg::*;

  localparam real CLK_NS = 6.666;
  localparam real PCLK_NS = 20.0;
  localparam int Q = ROWS_PER_BEAT;
  localparam int COLUMN = 1;
  localparam int ROW = 2;
  localparam int BEAT = ROW / Q;
  localparam int LANE = COLUMN * Q + ROW % Q;
  localparam int SAMPLE = 5;
  localparam int FULL_FROM = 5;            // first crossing whose kept Et sees a full history
  localparam int CROSSINGS = 600;
  localparam int MIN_WRITES = 40;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_COEF = 16'h0010;
  localparam logic [15:0] ADDR_SHIFT = 16'h0014;
  localparam logic [15:0] ADDR_PED = 16'h8000;
  localparam logic [31:0] COEF_LOW = 32'h11111;
  localparam logic [31:0] COEF_HIGH = 32'hFFFFF;

  // CLOCKS
  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    #(0.5);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(1.7);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DUT
  logic                  rst_n;
  logic                  smp_valid;
  logic                  smp_first;
  logic [SLOT_W-1:0]     smp_slot;
  logic [SMP_DATA_W-1:0] smp_data;
  logic                  nbr_w_valid;
  logic                  nbr_w_first;
  logic [NBR_DATA_W-1:0] nbr_w_data;
  logic                  ro_valid;
  logic                  ro_first;
  logic [RO_DATA_W-1:0]  ro_data;
  logic                  hit_valid;
  logic                  hit_first;
  logic [HIT_DATA_W-1:0] hit_data;
  logic                  presetn;
  logic [15:0]           paddr;
  logic                  psel;
  logic                  penable;
  logic                  pwrite;
  logic [31:0]           pwdata;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic [8:0]            scan_out;

  rtu_region dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_slot   (smp_slot),
    .smp_data   (smp_data),
    .nbr_e_valid(1'b0),
    .nbr_e_first(1'b0),
    .nbr_e_data ('0),
    .nbr_w_valid(nbr_w_valid),
    .nbr_w_first(nbr_w_first),
    .nbr_w_data (nbr_w_data),
    .l1a        (1'b0),
    .ro_valid   (ro_valid),
    .ro_first   (ro_first),
    .ro_data    (ro_data),
    .hit_valid  (hit_valid),
    .hit_first  (hit_first),
    .hit_data   (hit_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int errors;

  function automatic void error(input string what);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  // EXPECTED ENERGY
  // The tower has its sample in every even crossing, so an even crossing
  // with a full history sees it in taps 0, 2 and 4.
  function automatic int peak_energy(input logic [31:0] coef);
    int sum;
    sum = 0;
    for (int tap = 0; tap < TAPS; tap += 2) sum += SAMPLE * int'(coef[tap*COEF_W +: COEF_W]);
    return (sum > 255) ? 255 : sum;
  endfunction

  // APB
  task automatic apb_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused);
    int cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    pwrite = write;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    read_data = '0;
    refused = 1'b1;
    forever begin
      @(posedge pclk);
      cycles++;
      if (pready === 1'b1) begin
        read_data = prdata;
        refused = pslverr !== 1'b0;
        break;
      end
      if (cycles > 40) begin
        error($sformatf("APB transfer to %h hangs", address));
        break;
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit refused;
    apb_access(address, 1'b1, data, unused, refused);
    if (refused) error($sformatf("write of %h to %h ends with pslverr", data, address));
  endtask

  // SAMPLES
  // Beat 0 of every crossing is marked and every beat is valid, so the first
  // beat after run is set takes the lock and is crossing 0.
  bit traffic_on;
  int beat;
  int crossings_sent;

  always @(negedge clk) begin
    smp_valid = traffic_on;
    smp_first = traffic_on && beat == 0;
    smp_slot = '0;
    smp_data = '0;
    if (traffic_on) begin
      if (beat == BEAT && crossings_sent % 2 == 0) smp_data[LANE*SAMPLE_W +: SAMPLE_W] = SAMPLE_W'(SAMPLE);
      beat = (beat + 1) % 4;
      if (beat == 0) crossings_sent++;
    end
  end

  // COEF WRITES SEEN BY THE CORE
  logic [TAPS*COEF_W-1:0] coef_seen;
  int writes_locked;

  always @(negedge clk) begin
    if (rst_n && dut.coef !== coef_seen) begin
      if (dut.locked) writes_locked++;
      coef_seen = dut.coef;
    end
  end

  // KEPT ET
  // Crossing n is counted from the first beat 0 on nbr_w, which belongs to
  // the crossing that took the lock.
  int crossing;
  int checked;
  int misses;
  int seen_low;
  int seen_high;
  int seen_zero;
  int frame_beat;
  string miss_values;

  always @(negedge clk) begin
    int kept;
    if (nbr_w_valid === 1'b1) begin
      if (nbr_w_first === 1'b1) begin
        crossing++;
        frame_beat = 0;
      end else begin
        frame_beat++;
      end
      for (int lane = 0; lane < NBR_LANES; lane++) begin
        kept = int'(nbr_w_data[lane*ET_W +: ET_W]);
        if (lane == LANE && frame_beat == BEAT) continue;
        if (kept != 0 && crossing >= FULL_FROM)
          error($sformatf("crossing %0d beat %0d lane %0d: kept Et %0d of a tower without samples", crossing, frame_beat, lane, kept));
      end
      if (frame_beat == BEAT && crossing >= FULL_FROM) begin
        kept = int'(nbr_w_data[LANE*ET_W +: ET_W]);
        checked++;
        if (kept == peak_energy(COEF_LOW)) seen_low++;
        else if (kept == peak_energy(COEF_HIGH)) seen_high++;
        else if (kept == 0) seen_zero++;
        else begin
          misses++;
          $display("MISS crossing %0d: kept Et %0d of tower (%0d, %0d), expected 0, %0d or %0d", crossing, kept, COLUMN, ROW,
                   peak_energy(COEF_LOW), peak_energy(COEF_HIGH));
          if (misses <= 8) miss_values = {miss_values, (misses > 1) ? " " : "", $sformatf("%0d", kept)};
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int writes;
    logic [31:0] value;
    errors = 0;
    traffic_on = 1'b0;
    beat = 0;
    crossings_sent = 0;
    crossing = -1;
    frame_beat = 0;
    checked = 0;
    misses = 0;
    seen_low = 0;
    seen_high = 0;
    seen_zero = 0;
    miss_values = "";
    writes_locked = 0;
    coef_seen = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(20.0 * CLK_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    coef_seen = dut.coef;

    // zero pedestals of slot 0 in every memory
    for (int memory = 0; memory < TILES; memory++)
      for (int word = 0; word < 4; word++)
        for (int half = 0; half < 2; half++)
          apb_write(ADDR_PED + 16'(memory * 16'h800 + 8 * word + 4 * half), 32'd0);

    apb_write(ADDR_SHIFT, 32'd0);
    apb_write(ADDR_COEF, COEF_LOW);
    apb_write(ADDR_CTRL, 32'd1);
    @(negedge clk);
    traffic_on = 1'b1;
    repeat (4 * 10) @(negedge clk);

    // COEF writes
    // The next write starts 16 to 24 clk cycles after the previous one ends.
    writes = 0;
    while (crossings_sent < CROSSINGS) begin
      repeat (16 + $urandom % 9) @(negedge clk);
      value = (writes % 2 == 0) ? COEF_HIGH : COEF_LOW;
      apb_write(ADDR_COEF, value);
      writes++;
    end

    // drain, then the result
    repeat (4 * 12) @(negedge clk);
    if (!dut.locked) error("the lock was lost");
    if (crossing < CROSSINGS) error($sformatf("only %0d crossings left nbr_w", crossing + 1));
    if (writes_locked < MIN_WRITES) error($sformatf("only %0d COEF writes while locked, %0d needed", writes_locked, MIN_WRITES));
    if (seen_low == 0) error($sformatf("kept Et %0d never seen", peak_energy(COEF_LOW)));
    if (seen_high == 0) error($sformatf("kept Et %0d never seen", peak_energy(COEF_HIGH)));
    if (misses == 0 && errors == 0)
      $display("COEF WRITE PASS: %0d crossings checked, %0d COEF writes while locked, kept Et %0d in %0d, %0d in %0d, 0 in %0d",
               checked, writes_locked, peak_energy(COEF_LOW), seen_low, peak_energy(COEF_HIGH), seen_high, seen_zero);
    else
      $display("COEF WRITE FAIL: mixed Et in %0d crossings (%s), %0d other errors, %0d crossings checked, %0d COEF writes while locked, kept Et %0d in %0d, %0d in %0d",
               misses, (misses > 0) ? miss_values : "none", errors, checked, writes_locked, peak_energy(COEF_LOW), seen_low,
               peak_energy(COEF_HIGH), seen_high);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_NS * 4.0 * CROSSINGS * 2.0);
    $display("COEF WRITE FAIL: watchdog expired at crossing %0d", crossing);
    $finish;
  end

endmodule
