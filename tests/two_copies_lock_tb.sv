// Two abutted rtu_region copies whose locks overlap, each judged by its own checker.
`timescale 1ns/1ps
module two_copies_lock_tb;
  import rtu_pkg::*;

  localparam int COPIES = 2;
  localparam int W = ETA_COLS * PHI_ROWS;
  localparam real PERIOD_NS = 6.666;
  localparam real PCLK_NS = 20.0;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int DRAIN_CYCLES = 32;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LATENCY = 16'h000C;
  localparam logic [15:0] ADDR_COEF = 16'h0010;
  localparam logic [15:0] ADDR_SHIFT = 16'h0014;
  localparam logic [15:0] ADDR_WIN = 16'h1000;
  localparam logic [15:0] ADDR_PED = 16'h8000;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // PORTS, COPY 0 WEST AND COPY 1 EAST
  logic                  smp_valid [COPIES];
  logic                  smp_first [COPIES];
  logic [SLOT_W-1:0]     smp_slot [COPIES];
  logic [SMP_DATA_W-1:0] smp_data [COPIES];
  logic                  nbr_e_valid [COPIES];
  logic                  nbr_e_first [COPIES];
  logic [NBR_DATA_W-1:0] nbr_e_data [COPIES];
  logic                  nbr_w_valid [COPIES];
  logic                  nbr_w_first [COPIES];
  logic [NBR_DATA_W-1:0] nbr_w_data [COPIES];
  logic                  l1a [COPIES];
  logic                  ro_valid [COPIES];
  logic                  ro_first [COPIES];
  logic [RO_DATA_W-1:0]  ro_data [COPIES];
  logic                  hit_valid [COPIES];
  logic                  hit_first [COPIES];
  logic [HIT_DATA_W-1:0] hit_data [COPIES];
  logic [15:0]           paddr [COPIES];
  logic                  psel [COPIES];
  logic                  penable [COPIES];
  logic                  pwrite [COPIES];
  logic [31:0]           pwdata [COPIES];
  logic [31:0]           prdata [COPIES];
  logic                  pready [COPIES];
  logic                  pslverr [COPIES];
  logic [8:0]            scan_out [COPIES];

  // The east copy is the east-most one. With +wrong_east_frame the west copy sees the
  // east frame inverted in one beat while both copies are valid.
  logic wrong_frame;

  assign nbr_e_valid[1] = 1'b0;
  assign nbr_e_first[1] = 1'b0;
  assign nbr_e_data[1] = '0;
  assign nbr_e_valid[0] = nbr_w_valid[1];
  assign nbr_e_first[0] = nbr_w_first[1] ^ wrong_frame;
  assign nbr_e_data[0] = nbr_w_data[1];

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    rtu_region u_region (
      .clk        (clk),
      .rst_n      (rst_n),
      .smp_valid  (smp_valid[i]),
      .smp_first  (smp_first[i]),
      .smp_slot   (smp_slot[i]),
      .smp_data   (smp_data[i]),
      .nbr_e_valid(nbr_e_valid[i]),
      .nbr_e_first(nbr_e_first[i]),
      .nbr_e_data (nbr_e_data[i]),
      .nbr_w_valid(nbr_w_valid[i]),
      .nbr_w_first(nbr_w_first[i]),
      .nbr_w_data (nbr_w_data[i]),
      .l1a        (l1a[i]),
      .ro_valid   (ro_valid[i]),
      .ro_first   (ro_first[i]),
      .ro_data    (ro_data[i]),
      .hit_valid  (hit_valid[i]),
      .hit_first  (hit_first[i]),
      .hit_data   (hit_data[i]),
      .pclk       (pclk),
      .presetn    (presetn),
      .paddr      (paddr[i]),
      .psel       (psel[i]),
      .penable    (penable[i]),
      .pwrite     (pwrite[i]),
      .pwdata     (pwdata[i]),
      .prdata     (prdata[i]),
      .pready     (pready[i]),
      .pslverr    (pslverr[i]),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (9'd0),
      .scan_out   (scan_out[i])
    );

    rtu_region_check u_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .smp_valid  (smp_valid[i]),
      .smp_first  (smp_first[i]),
      .smp_slot   (smp_slot[i]),
      .smp_data   (smp_data[i]),
      .nbr_e_valid(nbr_e_valid[i]),
      .nbr_e_first(nbr_e_first[i]),
      .nbr_e_data (nbr_e_data[i]),
      .l1a        (l1a[i]),
      .nbr_w_valid(nbr_w_valid[i]),
      .nbr_w_first(nbr_w_first[i]),
      .nbr_w_data (nbr_w_data[i]),
      .ro_valid   (ro_valid[i]),
      .ro_first   (ro_first[i]),
      .ro_data    (ro_data[i]),
      .hit_valid  (hit_valid[i]),
      .hit_first  (hit_first[i]),
      .hit_data   (hit_data[i]),
      .pclk       (pclk),
      .presetn    (presetn),
      .paddr      (paddr[i]),
      .psel       (psel[i]),
      .penable    (penable[i]),
      .pwrite     (pwrite[i]),
      .pwdata     (pwdata[i]),
      .prdata     (prdata[i]),
      .pready     (pready[i]),
      .pslverr    (pslverr[i]),
      .scan_en    (1'b0),
      .test_mode  (1'b0)
    );
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    #(0.5);
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(2.7);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // The checkers count clk cycles alike, and at a falling edge give the cycle being driven.
  function automatic longint now_cycle();
    return g_copy[0].u_check.cycle;
  endfunction

  function automatic longint phase_base(input int copy);
    return (copy == 0) ? g_copy[0].u_check.phase_base : g_copy[1].u_check.phase_base;
  endfunction

  function automatic bit locked(input int copy);
    return (copy == 0) ? g_copy[0].u_check.locked_now : g_copy[1].u_check.locked_now;
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  int bench_errors;

  function automatic void bench_fail(input string what);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, what);
  endfunction

  // SAMPLE TRAIN
  // Both copies receive the same crossings in the same cycles, each with samples of its own.
  longint train_base;                   // a pin cycle of beat 0
  longint valid_from;
  longint valid_to;
  longint l1a_at;

  always @(negedge clk) begin
    longint at;
    bit valid;
    at = now_cycle();
    valid = at >= valid_from && at < valid_to;
    for (int i = 0; i < COPIES; i++) begin
      smp_valid[i] = valid;
      smp_first[i] = valid && ((at - train_base) % 4 + 4) % 4 == 0;
      smp_slot[i] = '0;
      for (int l = 0; l < SMP_DATA_W / 10; l++)
        smp_data[i][10 * l +: 10] = (valid && random_range(0, 99) < 15) ? 10'(random_range(20, 600)) : 10'(random_range(0, 30));
      l1a[i] = at == l1a_at;
    end
  end

  // APB
  realtime apb_end_ns [COPIES];

  task automatic apb_access(input int copy, input logic [15:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    psel[copy] = 1'b1;
    penable[copy] = 1'b0;
    paddr[copy] = address;
    pwrite[copy] = write;
    pwdata[copy] = data;
    @(negedge pclk);
    penable[copy] = 1'b1;
    do @(posedge pclk); while (pready[copy] !== 1'b1);
    apb_end_ns[copy] = $realtime;
    read_data = prdata[copy];
    error = pslverr[copy];
    @(negedge pclk);
    psel[copy] = 1'b0;
    penable[copy] = 1'b0;
  endtask

  task automatic apb_write(input int copy, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(copy, address, 1'b1, data, unused, error);
    if (error) bench_fail($sformatf("copy %0d refused the write of %h to %h", copy, data, address));
  endtask

  task automatic configure(input int copy);
    apb_write(copy, ADDR_COEF, 32'h11112);
    apb_write(copy, ADDR_SHIFT, 32'd2);
    apb_write(copy, ADDR_LATENCY, 32'd8);
    for (int w = 0; w < W; w++) apb_write(copy, ADDR_WIN + 16'(4 * w), {4'd0, 12'(random_range(40, 400)), 4'd0, 12'(random_range(20, 200))});
    for (int k = 0; k < 4; k++)
      for (int half = 0; half < 8; half++) apb_write(copy, ADDR_PED + 16'(k * 16'h800 + 4 * half), random32() & 32'h0F0F0F0F);
  endtask

  // RUN CONTROL
  // A CTRL write is performed in the cycle that begins at the second clk edge after the
  // pclk edge that ends its first access cycle. The plan puts that cycle in the middle of
  // a crossing of the copy's lock, so that the lock ends at the next boundary, which the
  // checker then knows exactly. Called at a falling pclk edge.
  function automatic int plan_clear(input int copy, output longint boundary);
    for (int lead = 2; lead < 100; lead++) begin
      real request_ns;
      real position;
      longint performed;
      request_ns = $realtime + (lead + 2.5) * PCLK_NS;
      position = (request_ns - 0.5 - PERIOD_NS / 2.0) / PERIOD_NS;
      if (position - $floor(position) < 0.01 || $ceil(position) - position < 0.01) continue;
      performed = longint'($ceil(position)) + 2;
      boundary = performed + 2;
      if (((performed - phase_base(copy)) % 4 + 4) % 4 == 2) return lead;
    end
    return -1;
  endfunction

  task automatic stop_copy(input int copy, output longint boundary);
    int lead;
    @(negedge pclk);
    lead = plan_clear(copy, boundary);
    if (lead < 0) bench_fail("no time found to clear run in the middle of a crossing");
    repeat (lead) @(negedge pclk);
    apb_write(copy, ADDR_CTRL, 32'd0);
  endtask

  task automatic wait_cycle(input longint at);
    while (now_cycle() <= at) @(negedge clk);
  endtask

  task automatic accepts(input int count);
    repeat (count) begin
      l1a_at = now_cycle() + random_range(1, 20);
      wait_cycle(l1a_at + 16);
    end
  endtask

  // SEQUENCE
  initial begin
    longint base;
    longint west_end;
    longint east_end;
    logic [31:0] status [COPIES];
    bit error;
    int errors;
    random_state = 32'h2545F491;
    bench_errors = 0;
    wrong_frame = 1'b0;
    train_base = 0;
    valid_from = NEVER;
    valid_to = NEVER;
    l1a_at = -1;
    for (int i = 0; i < COPIES; i++) begin
      psel[i] = 1'b0;
      penable[i] = 1'b0;
      pwrite[i] = 1'b0;
      paddr[i] = '0;
      pwdata[i] = '0;
      smp_data[i] = '0;
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    #(5.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(100.0);
    fork
      configure(0);
      configure(1);
    join

    // the east copy locks on the train
    apb_write(1, ADDR_CTRL, 32'd1);
    base = now_cycle() + 2;
    train_base = base;
    valid_from = base;
    wait_cycle(base);
    if (!locked(1) || phase_base(1) != base) bench_fail("the east copy did not lock");
    accepts(3);

    // The west copy sets run while the beats are invalid, and locks on the next beat 0 in
    // the east copy's phase.
    valid_to = now_cycle() + 1;
    apb_write(0, ADDR_CTRL, 32'd1);
    base = now_cycle() + 2;
    base += ((train_base - base) % 4 + 4) % 4;
    valid_from = base;
    valid_to = NEVER;
    wait_cycle(base);
    if (!locked(0) || phase_base(0) != base) bench_fail("the west copy did not lock in the east copy's phase");
    accepts(4);
    if ($test$plusargs("wrong_east_frame")) begin
      while (!(nbr_w_valid[0] === 1'b1 && nbr_w_valid[1] === 1'b1 && ((now_cycle() - train_base - 12) % 4 + 4) % 4 == 2)) @(negedge clk);
      wrong_frame = 1'b1;
      @(negedge clk);
      wrong_frame = 1'b0;
    end
    accepts(4);

    // the west copy stops first, and the east copy runs on well past the west copy's drain
    stop_copy(0, west_end);
    accepts(3);
    wait_cycle(west_end + DRAIN_CYCLES + 4 * 12);
    accepts(2);
    stop_copy(1, east_end);
    wait_cycle(east_end + DRAIN_CYCLES + 40);
    valid_to = now_cycle();
    if (east_end <= west_end + DRAIN_CYCLES) bench_fail("the east copy's drain does not outlast the west copy's");

    // STATUS of both copies: no framing, phase or accept error
    for (int i = 0; i < COPIES; i++) begin
      apb_access(i, ADDR_STATUS, 1'b0, 32'd0, status[i], error);
      if (error || status[i][3:1] !== 3'b000) bench_fail($sformatf("copy %0d STATUS reads %h", i, status[i]));
    end
    repeat (10) @(negedge clk);
    errors = g_copy[0].u_check.errors + g_copy[1].u_check.errors + bench_errors;
    $display("%s: west locked %0d to %0d and east %0d to %0d, %0d accepts, %0d and %0d nbr_w beats compared, STATUS %h and %h, %0d errors",
             errors == 0 ? "TWO COPIES LOCK PASS" : "TWO COPIES LOCK FAIL", g_copy[0].u_check.phase_base, west_end,
             train_base, east_end, g_copy[0].u_check.accepts + g_copy[1].u_check.accepts,
             g_copy[0].u_check.compared_nbr, g_copy[1].u_check.compared_nbr, status[0], status[1], errors);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #(400_000.0);
    $display("TWO COPIES LOCK FAIL: watchdog expired");
    $fatal(1);
  end

endmodule
