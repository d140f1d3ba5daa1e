// Self-checking testbench of rtu_region.
`timescale 1ns/1ps
module rtu_region_tb;
  import rtu_pkg::*;

  localparam int R = PHI_ROWS;
  localparam int Q = ROWS_PER_BEAT;
  localparam int COLS = ETA_COLS;
  localparam int W = ETA_COLS * PHI_ROWS;
  localparam int STIM_W = SMP_DATA_W + 8 + NBR_DATA_W + 3;
  localparam int EXPECT_W = NBR_DATA_W + HIT_DATA_W + RO_DATA_W + 6;
  localparam int MAX_VECTOR_CYCLES = 2048;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LATENCY = 16'h000C;
  localparam logic [15:0] ADDR_COEF = 16'h0010;
  localparam logic [15:0] ADDR_SHIFT = 16'h0014;
  localparam logic [15:0] ADDR_XING = 16'h0018;
  localparam logic [15:0] ADDR_WIN = 16'h1000;
  localparam logic [15:0] ADDR_PED = 16'h8000;
  localparam logic [15:0] ADDR_UNALIGNED [7] = '{ADDR_CTRL, ADDR_LATENCY, ADDR_COEF, ADDR_ID, 16'h1014, 16'h9038, 16'h8848};

  // CLOCKS
  real period_ns;
  real pclk_period_ns;
  real pclk_offset_ns;
  logic clk;
  logic pclk;

  // PORTS
  logic                  rst_n;
  logic                  smp_valid;
  logic                  smp_first;
  logic [SLOT_W-1:0]     smp_slot;
  logic [SMP_DATA_W-1:0] smp_data;
  logic                  nbr_e_valid;
  logic                  nbr_e_first;
  logic [NBR_DATA_W-1:0] nbr_e_data;
  logic                  nbr_w_valid;
  logic                  nbr_w_first;
  logic [NBR_DATA_W-1:0] nbr_w_data;
  logic                  l1a;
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
  logic                  scan_en;
  logic                  test_mode;
  logic [8:0]            scan_in;
  logic [8:0]            scan_out;

  rtu_region dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_slot   (smp_slot),
    .smp_data   (smp_data),
    .nbr_e_valid(nbr_e_valid),
    .nbr_e_first(nbr_e_first),
    .nbr_e_data (nbr_e_data),
    .nbr_w_valid(nbr_w_valid),
    .nbr_w_first(nbr_w_first),
    .nbr_w_data (nbr_w_data),
    .l1a        (l1a),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rtu_region_check u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_slot   (smp_slot),
    .smp_data   (smp_data),
    .nbr_e_valid(nbr_e_valid),
    .nbr_e_first(nbr_e_first),
    .nbr_e_data (nbr_e_data),
    .l1a        (l1a),
    .nbr_w_valid(nbr_w_valid),
    .nbr_w_first(nbr_w_first),
    .nbr_w_data (nbr_w_data),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // RANDOM NUMBERS
  // A generator of our own, so that every simulator draws the same stimulus.
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // BENCH STATE
  string  test_name;
  int     bench_errors;
  bit     vector_drive;                 // the model's vectors drive the inputs
  bit     trace_apb;

  function automatic void bench_fail(input string what);
    bench_errors++;
    if (bench_errors <= 30) $display("ERROR at %0.1f ns: %s", $realtime, what);
  endfunction

  function automatic longint now_cycle();
    return u_check.cycle;
  endfunction

  // CLOCK AND WATCHDOG
  initial begin
    clk = 1'b0;
    #(0.5);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(0.5);
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = ~pclk;
    end
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // SAMPLE TRAFFIC
  bit          traffic_on;
  bit          traffic_hold;            // beats go out invalid, the phase runs on
  int          gap_beat_percent;
  int          gap_crossing_percent;
  int          deposits;
  int          deposit_max;
  bit          deposits_at_wrap;        // deposits only in the rows next to the phi wrap
  bit          clusters;                // deposits come as blocks of 3 by 3 towers
  int          noise_max;
  int          slot_count;
  int          slot_list [64];
  int          phase_error_beat;        // beat that carries smp_first wrongly once, -1 for none
  bit          drop_first_once;         // beat 0 goes out valid without smp_first once
  bit          first_on_gap_once;       // smp_first high on an invalid beat 2 once
  bit          big_train_end;           // the next crossing is a big one, followed by a gap
  int          traffic_beat;
  int          frame_slot;
  bit          frame_skip;
  int          frame_energy [COLS][R];
  int          pulse [COLS][R];
  int          crossings_sent;
  logic [7:0]  ped_copy [4][256][8];
  bit          directed_next;           // the next crossing carries the directed tables
  logic [9:0]  directed_towers [COLS][R];
  logic [7:0]  directed_east [3][R];
  logic [7:0]  east_queue [2][3][R];    // east columns of the last two directed crossings
  longint      east_queue_base [2];     // pin cycle of their beat 0, -1 for none
  int          east_queue_next;
  int          margins_sent;
  int          thresholds_sent;

  function automatic void new_frame();
    int e;
    int p;
    frame_skip = chance(gap_crossing_percent) && crossings_sent > 0;
    frame_slot = slot_list[random_range(0, slot_count - 1)];
    for (int i = 0; i < COLS; i++)
      for (int j = 0; j < R; j++) pulse[i][j] = pulse[i][j] / 2;
    for (int k = 0; k < deposits; k++) begin
      e = random_range(0, COLS - 1);
      p = deposits_at_wrap ? (R - 2 + random_range(0, 3)) % R : random_range(0, R - 1);
      pulse[e][p] += random_range(deposit_max / 4, deposit_max);
      pulse[e][(p + 1) % R] += random_range(0, deposit_max / 4);
      if (e + 1 < COLS) pulse[e + 1][p] += random_range(0, deposit_max / 4);
      if (clusters)
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++)
            if (e + i < COLS) pulse[e + i][(p + j) % R] += random_range(deposit_max / 2, deposit_max);
    end
    if (big_train_end) begin
      for (int k = 0; k < 6; k++) begin
        e = random_range(0, COLS - 1);
        p = random_range(0, R - 1);
        pulse[e][p] += 900;
      end
    end
    for (int i = 0; i < COLS; i++)
      for (int j = 0; j < R; j++) begin
        int tile;
        int lane;
        tile = i / 2;
        lane = (i % 2) * Q + j % Q;
        frame_energy[i][j] = int'(ped_copy[tile][(4 * frame_slot + j / Q) % 256][lane]) + random_range(0, noise_max) + pulse[i][j];
        if (directed_next) frame_energy[i][j] += int'(directed_towers[i][j]);
        if (frame_energy[i][j] > 1023) frame_energy[i][j] = 1023;
      end
    if (directed_next) begin
      east_queue[east_queue_next] = directed_east;
      east_queue_base[east_queue_next] = now_cycle();
      east_queue_next = 1 - east_queue_next;
    end
    directed_next = 1'b0;
    crossings_sent++;
  endfunction

  always @(negedge clk) begin
    bit valid;
    if (vector_drive) begin
    end else if (!traffic_on) begin
      smp_valid = 1'b0;
      smp_first = 1'b0;
      traffic_beat = 0;
    end else begin
      if (traffic_beat == 0) new_frame();
      valid = !traffic_hold && !frame_skip && !chance(gap_beat_percent);
      if (crossings_sent == 1 && traffic_beat == 0) valid = !traffic_hold;
      smp_valid = valid;
      smp_first = traffic_beat == 0;
      if (valid && phase_error_beat == traffic_beat) begin
        smp_first = 1'b1;
        phase_error_beat = -1;
      end
      if (valid && drop_first_once && traffic_beat == 0 && crossings_sent > 1) begin
        smp_first = 1'b0;
        drop_first_once = 1'b0;
      end
      if (first_on_gap_once && traffic_beat == 2) begin
        smp_valid = 1'b0;
        smp_first = 1'b1;
        first_on_gap_once = 1'b0;
      end
      smp_slot = SLOT_W'(frame_slot);
      for (int l = 0; l < COLS * Q; l++) smp_data[10 * l +: 10] = 10'(frame_energy[l / Q][traffic_beat * Q + l % Q]);
      if (traffic_beat == 3 && big_train_end) begin
        big_train_end = 1'b0;
        traffic_hold = 1'b1;
      end
      traffic_beat = (traffic_beat + 1) % 4;
    end
  end

  // EAST NEIGHBOR
  bit     nbr_busy;
  longint nbr_stop_at;
  int     nbr_error_beat;               // beat that carries nbr_e_first wrongly once, -1 for none
  bit     nbr_drop_first_once;
  bit     nbr_first_always;             // nbr_e_valid and nbr_e_first high in every cycle

  always @(negedge clk) begin
    longint at;
    int index;
    int beat;
    int queued;
    at = now_cycle();
    index = int'(at % 64);
    queued = -1;
    for (int k = 0; k < 2; k++)
      if (east_queue_base[k] >= 0 && at >= east_queue_base[k] + 12 && at < east_queue_base[k] + 16) queued = k;
    if (!vector_drive) begin
      nbr_e_valid = 1'b0;
      nbr_e_first = 1'b0;
    end
    if (vector_drive) begin
    end else if (nbr_first_always) begin
      nbr_e_valid = 1'b1;
      nbr_e_first = 1'b1;
      nbr_e_data = NBR_DATA_W'({random32(), random32(), random32()});
    end else if (queued >= 0) begin
      beat = int'(at - east_queue_base[queued] - 12);
      nbr_e_valid = 1'b1;
      nbr_e_first = beat == 0;
      for (int l = 0; l < 3 * Q; l++) nbr_e_data[8 * l +: 8] = east_queue[queued][l / Q][beat * Q + l % Q];
    end else if (nbr_busy && at < nbr_stop_at && u_check.sch_east_at[index] == at
        && u_check.cr_lock[int'(u_check.sch_east_seq[index] % 64)] == 1) begin
      beat = u_check.sch_east_beat[index];
      nbr_e_valid = 1'b1;
      nbr_e_first = beat == 0;
      if (nbr_error_beat == beat) begin
        nbr_e_first = 1'b1;
        nbr_error_beat = -1;
      end
      if (nbr_drop_first_once && beat == 0) begin
        nbr_e_first = 1'b0;
        nbr_drop_first_once = 1'b0;
      end
      for (int l = 0; l < 3 * Q; l++) nbr_e_data[8 * l +: 8] = chance(30) ? 8'(random32()) : 8'd0;
    end else if (!nbr_busy) begin
      nbr_e_data = '0;
    end
  end

  // L1 ACCEPTS
  int     l1a_mode;                     // 0 none, 1 random spacing
  int     l1a_min;
  int     l1a_max;
  longint l1a_next;
  longint l1a_at;                       // one accept in this cycle
  longint l1a_also_at;                  // and another one

  always @(negedge clk) begin
    longint at;
    at = now_cycle();
    if (vector_drive) begin
    end else if (at == l1a_at || at == l1a_also_at) begin
      l1a = 1'b1;
    end else if (l1a_mode == 1 && at >= l1a_next && u_check.locked_now && u_check.run_state == 1) begin
      l1a = 1'b1;
      l1a_next = at + random_range(l1a_min, l1a_max);
    end else begin
      l1a = 1'b0;
    end
  end

  task automatic send_l1a();
    l1a_at = now_cycle() + 1;
    @(negedge clk);
  endtask

  // one accept in the next lock-relative cycle with the given remainder modulo 4
  task automatic accept_in_phase(input int phase);
    longint at;
    at = now_cycle() + 1;
    while (((at - u_check.phase_base) % 4 + 4) % 4 != phase) at++;
    l1a_at = at;
    while (now_cycle() <= at) @(negedge clk);
  endtask

  // APB
  int apb_cycles;

  task automatic apb_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int count;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    pwrite = write;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    count = 0;
    read_data = '0;
    error = 1'b1;
    forever begin
      @(posedge pclk);
      count++;
      if (!presetn) break;
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      if (count > 200) begin
        bench_fail($sformatf("APB transfer to %h hangs", address));
        break;
      end
    end
    apb_cycles = count;
    if (trace_apb) $display("apb %s %h %h pslverr %b after %0d access cycles", write ? "write" : "read", address, write ? data : read_data, error, count);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // a transfer offered while presetn is low must not complete
  task automatic apb_offer_in_reset(input logic [15:0] address);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    pwrite = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    repeat (2) begin
      @(posedge pclk);
      if (pready === 1'b1) bench_fail("pready high while presetn is low");
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(address, 1'b1, data, unused, error);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_access(address, 1'b0, 32'd0, data, error);
  endtask

  task automatic apb_expect(input logic [15:0] address, input bit write, input logic [31:0] data, input bit error_wanted, input bit at_once);
    logic [31:0] read_data;
    bit error;
    apb_access(address, write, data, read_data, error);
    if (error !== error_wanted) bench_fail($sformatf("transfer to %h: pslverr %b, expected %b", address, error, error_wanted));
    if (at_once && apb_cycles != 1) bench_fail($sformatf("transfer to %h took %0d access cycles, expected 1", address, apb_cycles));
  endtask

  function automatic logic [15:0] ped_address(input int tile, input int word, input int half);
    return ADDR_PED + 16'(tile * 16'h800 + 8 * word + 4 * half);
  endfunction

  task automatic write_pedestal_word(input int tile, input int word, input logic [63:0] value);
    apb_write(ped_address(tile, word, 0), value[31:0]);
    apb_write(ped_address(tile, word, 1), value[63:32]);
    for (int l = 0; l < 8; l++) ped_copy[tile][word][l] = value[8 * l +: 8];
  endtask

  // RESETS
  real rst_min_ns;
  real apb_rst_min_ns;

  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic both_resets(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // CONFIGURATION
  int ped_max;

  function automatic logic [31:0] random_win();
    logic [31:0] word;
    word = '0;
    word[11:0] = 12'(random_range(0, 260));
    word[27:16] = 12'(random_range(0, 900));
    word[15] = chance(12);
    word[31] = chance(12);
    if (chance(3)) word[11:0] = 12'hFFF;
    return word;
  endfunction

  task automatic configure_filter();
    logic [19:0] coef;
    for (int i = 0; i < 5; i++) coef[4 * i +: 4] = 4'(random_range(0, 15));
    if (chance(10)) coef = 20'hFFFFF;
    apb_write(ADDR_COEF, 32'(coef));
    apb_write(ADDR_SHIFT, 32'(random_range(0, 7)));
  endtask

  task automatic configure_windows(input int count);
    for (int k = 0; k < count; k++) begin
      int w;
      w = (count >= W) ? k : random_range(0, W - 1);
      apb_write(ADDR_WIN + 16'(4 * w), random_win());
    end
  endtask

  task automatic configure_pedestals(input int slots);
    slot_count = slots;
    for (int s = 0; s < slots; s++) slot_list[s] = (slots == 64) ? s : random_range(0, 63);
    for (int s = 0; s < slots; s++)
      for (int tile = 0; tile < 4; tile++)
        for (int beat = 0; beat < 4; beat++) begin
          logic [63:0] value;
          for (int l = 0; l < 8; l++) value[8 * l +: 8] = 8'(random_range(0, ped_max));
          write_pedestal_word(tile, 4 * slot_list[s] + beat, value);
        end
  endtask

  task automatic configure_all(input int slots);
    configure_filter();
    configure_windows(W);
    configure_pedestals(slots);
  endtask

  // RUN CONTROL
  task automatic start_run();
    traffic_on = 1'b0;
    apb_write(ADDR_CTRL, 32'd1);
    clk_cycles(4);
    crossings_sent = 0;
    traffic_hold = 1'b0;
    traffic_on = 1'b1;
  endtask

  task automatic stop_run();
    int mode;
    mode = l1a_mode;
    l1a_mode = 0;
    traffic_hold = 1'b1;
    clk_cycles(8);
    apb_write(ADDR_CTRL, 32'd0);
    clk_cycles(40);
    traffic_on = 1'b0;
    traffic_hold = 1'b0;
    clk_cycles(8);
    l1a_mode = mode;
  endtask

  task automatic crossings(input int count);
    clk_cycles(4 * count);
  endtask

  task automatic clear_status();
    apb_write(ADDR_STATUS, 32'hE);
  endtask

  task automatic read_status(output logic [31:0] value);
    apb_read(ADDR_STATUS, value);
  endtask

  // RUN START
  task automatic start_bench(input int seed);
    random_state = 32'h9E3779B9 ^ 32'(seed * 7919 + 1);
    if (random_state == 0) random_state = 1;
    bench_errors = 0;
    traffic_on = 1'b0;
    traffic_hold = 1'b0;
    gap_beat_percent = 0;
    gap_crossing_percent = 0;
    deposits = 3;
    deposit_max = 700;
    deposits_at_wrap = 1'b0;
    clusters = 1'b0;
    noise_max = 40;
    slot_count = 1;
    slot_list[0] = 0;
    phase_error_beat = -1;
    drop_first_once = 1'b0;
    first_on_gap_once = 1'b0;
    big_train_end = 1'b0;
    traffic_beat = 0;
    crossings_sent = 0;
    ped_max = 60;
    for (int i = 0; i < COLS; i++)
      for (int j = 0; j < R; j++) pulse[i][j] = 0;
    for (int t = 0; t < 4; t++)
      for (int a = 0; a < 256; a++)
        for (int l = 0; l < 8; l++) ped_copy[t][a][l] = '0;
    nbr_busy = 1'b0;
    nbr_stop_at = 64'h7FFFFFFFFFFFFFFF;
    nbr_error_beat = -1;
    nbr_drop_first_once = 1'b0;
    nbr_first_always = 1'b0;
    l1a_mode = 0;
    l1a_min = 16;
    l1a_max = 80;
    l1a_next = 0;
    l1a_at = -1;
    l1a_also_at = -1;
    directed_next = 1'b0;
    east_queue_base[0] = -1;
    east_queue_base[1] = -1;
    east_queue_next = 0;
    margins_sent = 0;
    row_margins_sent = 0;
    thresholds_sent = 0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_slot = '0;
    smp_data = '0;
    nbr_e_valid = 1'b0;
    nbr_e_first = 1'b0;
    nbr_e_data = '0;
    l1a = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    rst_min_ns = (16.0 * period_ns > 4.0 * pclk_period_ns) ? 16.0 * period_ns : 4.0 * pclk_period_ns;
    apb_rst_min_ns = (4.0 * period_ns > 4.0 * pclk_period_ns) ? 4.0 * period_ns : 4.0 * pclk_period_ns;

    // both resets together at their minimum length, from whatever state the run starts in
    #(1.13);
    both_resets(rst_min_ns + 0.01);
    pclk_cycles(2);
  endtask

  // TESTS
  real workload_from_ns;
  real workload_to_ns;

  task automatic test_workload();
    configure_all(8);
    apb_write(ADDR_LATENCY, 32'(random_range(8, 100)));
    nbr_busy = 1'b1;
    l1a_mode = 1;
    start_run();
    workload_from_ns = $realtime;
    crossings(500);
    workload_to_ns = $realtime;
    begin
      logic [31:0] value;
      apb_read(ADDR_XING, value);
      read_status(value);
    end
    stop_run();
  endtask

  task automatic test_random();
    ped_max = 255;
    noise_max = 200;
    configure_all(64);
    nbr_busy = 1'b1;
    l1a_mode = 1;
    for (int round = 0; round < 3; round++) begin
      apb_write(ADDR_LATENCY, 32'(random_range(4, 120)));
      start_run();
      crossings(60);
      stop_run();
      configure_filter();
      configure_windows(24);
      deposits = random_range(1, 8);
      deposit_max = random_range(100, 1023);
    end

    // thresholds, coefficients and shift rewritten while crossings run
    start_run();
    crossings(10);
    for (int k = 0; k < 24; k++) begin
      apb_write(ADDR_WIN + 16'(4 * ((37 * k + 5) % W)), random_win());
      if (k % 8 == 3) configure_filter();
    end
    crossings(40);
    stop_run();

    // saturated towers give equal sums above 1024, so the index tie-break decides, also across the wrap
    apb_write(ADDR_COEF, 32'hFFFFF);
    deposit_max = 1023;
    for (int round = 0; round < 4; round++) begin
      apb_write(ADDR_SHIFT, (round < 2) ? 32'd1 : 32'd5);
      deposits = (round < 2) ? 12 : 3;
      clusters = round >= 2;
      deposits_at_wrap = round % 2 == 1;
      start_run();
      crossings(40);
      stop_run();
    end

    directed_maxima();
  endtask

  // DIRECTED CROSSINGS
  // The crossing after the call carries directed_towers and directed_east, between empty
  // crossings, so with a unit filter its kept Et are the table values.
  task automatic clear_tables();
    for (int e = 0; e < COLS; e++)
      for (int p = 0; p < R; p++) directed_towers[e][p] = '0;
    for (int c = 0; c < 3; c++)
      for (int p = 0; p < R; p++) directed_east[c][p] = '0;
  endtask

  task automatic send_directed();
    directed_next = 1'b1;
    while (directed_next) @(negedge clk);
    crossings(10);
    clear_tables();
  endtask

  // One empty crossing follows, which is all that the time-peak test needs with COEF 1.
  task automatic send_packed();
    int sent;
    directed_next = 1'b1;
    while (directed_next) @(negedge clk);
    clear_tables();
    sent = crossings_sent;
    while (crossings_sent == sent) @(negedge clk);
  endtask

  // REFERENCE OF THE TABLES
  // The bench works out the sums and local maxima of a directed crossing before it is
  // sent, to check that the crossing tests what it is meant to.
  int table_sum [COLS][R];
  bit table_peak [COLS][R];

  function automatic void table_windows();
    int column_et [COLS + 3][R];
    for (int c = 0; c < COLS + 3; c++)
      for (int p = 0; p < R; p++) column_et[c][p] = (c < COLS) ? int'(directed_towers[c][p]) : int'(directed_east[c - COLS][p]);
    for (int e = 0; e < COLS; e++)
      for (int p = 0; p < R; p++) begin
        table_sum[e][p] = 0;
        for (int i = 0; i < 4; i++)
          for (int j = 0; j < 4; j++) table_sum[e][p] += column_et[e + i][(p + j) % R];
      end
    for (int e = 0; e < COLS; e++)
      for (int p = 0; p < R; p++) table_peak[e][p] = wins_against(e, p, -1);
  endfunction

  // the local-maximum test of window (e, p), with one column left out
  function automatic bit wins_against(input int e, input int p, input int skip);
    for (int e2 = e - 3; e2 <= e + 3; e2++) begin
      if (e2 < 0 || e2 >= COLS || e2 == skip) continue;
      for (int d = -3; d <= 3; d++) begin
        int p2;
        p2 = (p + d + R) % R;
        if (e2 * R + p2 > e * R + p && !(table_sum[e][p] > table_sum[e2][p2])) return 1'b0;
        if (e2 * R + p2 < e * R + p && !(table_sum[e][p] >= table_sum[e2][p2])) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int column_max(input int e, input int p);
    int best;
    best = 0;
    for (int d = -3; d <= 3; d++)
      if (table_sum[e][(p + d + R) % R] > best) best = table_sum[e][(p + d + R) % R];
    return best;
  endfunction

  function automatic void add_tower(input int column, input int row, input int value);
    if (column < COLS) directed_towers[column][row % R] += 10'(value);
    else directed_east[column - COLS][row % R] += 8'(value);
  endfunction

  // total over the four rows of a column from row on, the first rows taking the remainder
  function automatic void fill_column(input int column, input int row, input int total);
    for (int j = 0; j < 4; j++) add_tower(column, row + j, total / 4 + ((j < total % 4) ? 1 : 0));
  endfunction

  // total over columns first to last, each filled up to 1020 before the next one
  function automatic void fill_in_order(input int first, input int last, input int row, input int total);
    int step;
    int part;
    step = (first <= last) ? 1 : -1;
    for (int c = first; total > 0; c += step) begin
      part = (total > 1020) ? 1020 : total;
      fill_column(c, row, part);
      total -= part;
      if (c == last) break;
    end
  endfunction

  // total spread evenly over columns first to last
  function automatic void fill_even(input int first, input int last, input int row, input int total);
    int count;
    count = last - first + 1;
    for (int c = first; c <= last; c++) fill_column(c, row, total / count + ((c - first < total % count) ? 1 : 0));
  endfunction

  task automatic directed_maxima();
    apb_write(ADDR_COEF, 32'h00001);
    apb_write(ADDR_SHIFT, 32'd0);
    for (int tile = 0; tile < 4; tile++)
      for (int beat = 0; beat < 4; beat++) write_pedestal_word(tile, beat, 64'd0);
    for (int w = 0; w < W; w++) apb_write(ADDR_WIN + 16'(4 * w), 32'h0200_0000);
    slot_count = 1;
    slot_list[0] = 0;
    noise_max = 0;
    deposits = 0;
    clusters = 1'b0;
    for (int e = 0; e < COLS; e++)
      for (int p = 0; p < R; p++) pulse[e][p] = 0;
    nbr_busy = 1'b0;
    l1a_mode = 0;
    clear_tables();
    start_run();
    crossings(8);

    // Columns 6 and 7 get three equal maxima from east column 9, three rows apart, and
    // column 5 a lower window at the middle row, which must not fire.
    for (int k = 0; k < 3; k++) begin
      int top;
      top = (k == 0) ? 2 : (k == 1) ? 6 : 3;
      for (int j = 0; j < 4; j++) directed_east[1][(top + 3 * j) % R] = 8'd200;
      directed_towers[5][top + 3] = 10'd250;
      send_directed();
    end

    // A window of 605 three rows below one of 1060, also across the phi wrap, so that
    // bit 10 of the larger sum decides the order.
    for (int k = 0; k < 2; k++) begin
      int row;
      row = (k == 0) ? 3 : 15;
      directed_towers[0][row] = 10'd200;
      directed_towers[1][row] = 10'd150;
      directed_towers[0][(row + 3) % R] = 10'd255;
      for (int e = 0; e < 3; e++) directed_towers[e][(row + 6) % R] = 10'd255;
      directed_towers[3][(row + 6) % R] = 10'd40;
      send_directed();
    end

    -> ties_start;
    wait (ties_done);
    directed_margins(0);
    directed_margins(1);
    -> row_margins_start;
    wait (row_margins_done);
    crossings(10);
    stop_run();
    directed_thresholds();
  endtask

  // TIES WITHIN A COLUMN
  // The seven-row maximum of a column ranks equal sums by phi index, and its comparators
  // take the rows before and after the beat as separate groups, whose order changes at
  // the phi wrap. Each crossing gives column c one of the profiles below around row m,
  // and window (v, m) three columns away a sum of 400 that loses to column c alone. If c
  // then passes on a wrong maximum at row m, because three equal rows rank in a circle
  // or because a row 128 below the maximum outranks it, window (v, m) fires.
  localparam int TIE_SHAPES = 5;
  localparam int TIE_ROWS [TIE_SHAPES][10] = '{       // Et of c's windows, rows m - 3 to m + 6
    '{250, 200, 0, 150, 100, 100, 250, 0, 100, 250},  // 600 at m - 3, m and m + 3
    '{0, 200, 0, 200, 200, 100, 100, 0, 250, 250},    // 600 at m - 2, m and m + 3
    '{200, 250, 50, 100, 200, 100, 100, 0, 250, 250}, // 600 at m - 3, m - 2 and m + 3
    '{232, 0, 0, 100, 100, 100, 100, 120, 120, 120},  // 332 at m - 3, 460 at m + 3
    '{0, 132, 0, 100, 100, 100, 100, 120, 120, 120}   // 332 at m - 2, 460 at m + 3
  };
  localparam logic [6:0] TIE_TOPS [TIE_SHAPES] = '{  // rows m + 3 down to m - 3 at the maximum
    7'b1001001, 7'b1001010, 7'b1000011, 7'b1000000, 7'b1000000
  };
  localparam int TIE_BELOW [TIE_SHAPES] = '{0, 0, 0, -3, -2};  // row 128 below it

  // A process of its own, as for the row margins.
  event ties_start;
  bit   ties_done;

  initial begin
    ties_done = 1'b0;
    @(ties_start);
    directed_ties();
    ties_done = 1'b1;
  end

  task automatic directed_ties();
    int sent;
    sent = 0;
    for (int k = 0; k < COLS * TIE_SHAPES * 4 * 2; k++) begin
      int c;
      int shape;
      int m;
      int q;
      c = k / (TIE_SHAPES * 8);
      shape = (k / 8) % TIE_SHAPES;
      q = Q - 3 + k % 2;
      // the rows before m in the profile must lie in the beat before row m's
      if (q > ((TIE_TOPS[shape][1] || TIE_BELOW[shape] == -2) ? 1 : 2)) continue;
      m = ((k / 2) % 4) * Q + q;
      place_tie(c, shape, m);
      table_windows();
      check_tie(c, shape, m);
      send_packed();
      sent++;
    end
    $display("random: %0d tie crossings sent", sent);
  endtask

  // Window (v, m) takes 100 in each of its rows from column v. To the east of c, that
  // column also lies in c's windows, and c's own Et goes into column c. To the west,
  // c's Et goes into column c + 3, beyond the reach of v.
  function automatic int tie_victim(input int c);
    return (c + 3 < COLS) ? c + 3 : c - 3;
  endfunction

  function automatic void place_tie(input int c, input int shape, input int m);
    int victim;
    victim = tie_victim(c);
    for (int d = 0; d < 4; d++) add_tower(victim, m + d, 100);
    for (int d = -3; d <= 6; d++) begin
      int et;
      et = TIE_ROWS[shape][d + 3];
      if (victim > c && d >= 0 && d < 4) et -= 100;
      add_tower((victim > c) ? c : c + 3, m + d + R, et);
    end
  endfunction

  function automatic void check_tie(input int c, input int shape, input int m);
    int victim;
    int top;
    int below;
    logic [6:0] tops;
    victim = tie_victim(c);
    top = column_max(c, m);
    below = TIE_BELOW[shape];
    for (int d = -3; d <= 3; d++) tops[d + 3] = table_sum[c][(m + d + R) % R] == top;
    if (tops != TIE_TOPS[shape] || (below != 0 && table_sum[c][(m + below + R) % R] != top - 128)
        || (below != 0 && table_sum[victim][m] <= top - 128) || table_peak[victim][m] || !wins_against(victim, m, c))
      bench_fail($sformatf("tie crossing for column %0d at row %0d, profile %0d: maximum %0d at rows %b, window (%0d, %0d) %0d, peak %b",
                           c, m, shape, top, tops, victim, m, table_sum[victim][m], table_peak[victim][m]));
  endfunction

  // MARGINS AGAINST OTHER COLUMNS
  // Window (e, p) meets the window of column e + k in the same rows, whose sum is the
  // seven-row maximum of that column. The two share the columns that lie in both. The
  // rest of each is filled from the outside in, so that the windows between them stay
  // well below both, and every other comparison of (e, p) is won by a wide margin.
  task automatic directed_margins(input int round);
    int bands;
    bands = (R >= 16) ? 2 : 1;
    for (int k = -3; k <= 3; k++)
      for (int e = 0; e < COLS; e++) begin
        if (k == 0 || e + k < 0 || e + k >= COLS) continue;
        for (int q = 0; q < Q; q++) begin
          int pattern;
          pattern = random_range(64, 2047);
          for (int b = 0; b < 2; b++) begin
            int sum [2];
            int other [2];
            bit top;
            top = b == 0;
            for (int band = 0; band < 2; band++) begin
              int margin;
              other[band] = (band == 0) ? pattern : pattern ^ 12'hFFF;
              // an east window must be beaten, a west one only equalled
              if (k > 0) margin = top ? ((round == 0) ? 1 : random_range(2, 8)) : ((round == 0) ? 0 : random_range(-8, -1));
              else margin = top ? ((round == 0) ? 0 : random_range(1, 8)) : ((round == 0) ? -1 : random_range(-8, -2));
              sum[band] = other[band] + margin;
            end
            for (int band = 0; band < 2; band++) begin
              place_margin(e, (b + 2 * band) * Q + q, k, sum[band], other[band]);
              if (bands == 1 || band == 1) begin
                table_windows();
                for (int placed = (bands == 1) ? band : 0; placed <= band; placed++)
                  check_margin(e, (b + 2 * placed) * Q + q, k, sum[placed], other[placed], top);
                send_packed();
              end
            end
          end
        end
      end
  endtask

  function automatic void place_margin(input int e, input int p, input int k, input int sum, input int other);
    int width;
    int shared;
    int own;
    int theirs;
    width = (k > 0) ? k : -k;
    shared = sum > other ? sum : other;
    shared = shared - (1020 * width - 16);
    if (shared < 48) shared = 48;
    own = sum - shared;
    theirs = other - shared;
    if (k > 0) begin
      fill_in_order(e, e + k - 1, p, own);
      fill_even(e + k, e + 3, p, shared);
      fill_in_order(e + k + 3, e + 4, p, theirs);
    end else begin
      fill_in_order(e + 3, e + 4 + k, p, own);
      fill_even(e, e + 3 + k, p, shared);
      fill_in_order(e + k, e - 1, p, theirs);
    end
  endfunction

  function automatic void check_margin(input int e, input int p, input int k, input int sum, input int other, input bit top);
    if (table_sum[e][p] != sum || column_max(e + k, p) != other || table_peak[e][p] != top || !wins_against(e, p, e + k))
      bench_fail($sformatf("margin crossing for window (%0d, %0d) against column %0d: sums %0d and %0d, peak %b",
                           e, p, e + k, table_sum[e][p], column_max(e + k, p), table_peak[e][p]));
    margins_sent++;
  endfunction

  // MARGINS WITHIN A COLUMN
  // Window (e, p) meets window (e, p + d) of its own column. Every row of both is spread
  // evenly over their four columns, so that the windows of other columns reach three
  // quarters of them at most. The shared rows are filled evenly and the rest of each
  // window from the outside in. The window that comes later in phi is the second operand
  // of the row comparison, so it takes the pattern value, and the other one sits on the
  // boundary beside it.
  int   row_pattern [COLS][R][7];
  int   row_margins_sent;
  event row_margins_start;
  bit   row_margins_done;

  // A process of its own keeps the main sequence short for the simulator's compiler.
  initial begin
    row_margins_done = 1'b0;
    @(row_margins_start);
    directed_row_margins();
    row_margins_done = 1'b1;
  end

  // One loop over both rounds and every window, offset and outcome, so that the
  // simulator's compiler neither unrolls nor copies it.
  task automatic directed_row_margins();
    for (int k = 0; k < 2 * COLS * R * 12; k++) begin
      int round;
      int e;
      int p;
      int d;
      bit top;
      int other_row;
      bit higher;
      int margin;
      int sum;
      int other;
      round = k / (COLS * R * 12);
      e = (k / (R * 12)) % COLS;
      p = (k / 12) % R;
      d = (k / 2) % 6 - 3;
      if (d >= 0) d++;
      top = k % 2 == 0;
      if (top && round == 0) row_pattern[e][p][d + 3] = random_range(64, 2047);
      else if (top) row_pattern[e][p][d + 3] ^= 12'hFFF;
      other_row = (p + d + R) % R;
      higher = other_row > p;
      // sum - other: a window of higher index must be beaten, one of lower index only equalled
      margin = top ? (higher ? 1 : 0) : (higher ? 0 : -1);
      if (d > 0) begin
        other = row_pattern[e][p][d + 3];
        sum = other + margin;
      end else begin
        sum = row_pattern[e][p][d + 3];
        other = sum - margin;
      end
      place_row_margin(e, p, d, sum, other);
      table_windows();
      if (table_sum[e][p] != sum || table_sum[e][other_row] != other || table_peak[e][p] != top || !wins_except(e, p, other_row))
        bench_fail($sformatf("row margin crossing for window (%0d, %0d) against row %0d: sums %0d and %0d, peak %b",
                             e, p, other_row, table_sum[e][p], table_sum[e][other_row], table_peak[e][p]));
      row_margins_sent++;
      send_packed();
    end
  endtask

  // total spread over the four towers of a window row
  function automatic void fill_row(input int e, input int row, input int total);
    for (int c = 0; c < 4; c++) add_tower(e + c, (row + R) % R, total / 4 + ((c < total % 4) ? 1 : 0));
  endfunction

  // total over count rows from row on in steps of step, each filled up to 1020 before the next
  function automatic void fill_rows_in_order(input int e, input int row, input int step, input int count, input int total);
    for (int k = 0; k < count && total > 0; k++) begin
      int part;
      part = (total > 1020) ? 1020 : total;
      fill_row(e, row + k * step, part);
      total -= part;
    end
  endfunction

  function automatic void place_row_margin(input int e, input int p, input int d, input int sum, input int other);
    int width;
    int shared;
    int own;
    int theirs;
    width = (d > 0) ? d : -d;
    shared = sum > other ? sum : other;
    shared = shared - (1020 * width - 16);
    if (shared < 48) shared = 48;
    own = sum - shared;
    theirs = other - shared;
    for (int k = 0; k < 4 - width; k++) fill_row(e, p + ((d > 0) ? d : 0) + k, shared / (4 - width) + ((k < shared % (4 - width)) ? 1 : 0));
    if (d > 0) begin
      fill_rows_in_order(e, p, 1, width, own);
      fill_rows_in_order(e, p + d + 3, -1, width, theirs);
    end else begin
      fill_rows_in_order(e, p + 3, -1, width, own);
      fill_rows_in_order(e, p + d, 1, width, theirs);
    end
  endfunction

  // the local-maximum test of window (e, p), with one row of its own column left out
  function automatic bit wins_except(input int e, input int p, input int skip_row);
    for (int e2 = e - 3; e2 <= e + 3; e2++) begin
      if (e2 < 0 || e2 >= COLS) continue;
      for (int d = -3; d <= 3; d++) begin
        int p2;
        p2 = (p + d + R) % R;
        if (e2 == e && p2 == skip_row) continue;
        if (e2 * R + p2 > e * R + p && !(table_sum[e][p] > table_sum[e2][p2])) return 1'b0;
        if (e2 * R + p2 < e * R + p && !(table_sum[e][p] >= table_sum[e2][p2])) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // THRESHOLDS
  // Every window is placed alone in its band of rows with the sums thr, thr + 1 and
  // thr + 2 around its thresholds, which differ by one. The second round writes the
  // complement of the first, so that each threshold bit is tested both ways. The last
  // two rounds repeat the second with mask0 and then mask1 set.
  task automatic directed_thresholds();
    int low [W];
    int bands;
    bands = (R >= 16) ? 2 : 1;
    for (int w = 0; w < W; w++) low[w] = random_range(16, 2046);
    for (int round = 0; round < 4; round++) begin
      for (int w = 0; w < W; w++) begin
        logic [11:0] thr0;
        logic [11:0] thr1;
        thr0 = 12'(low[w] + 1);
        thr1 = 12'(low[w]);
        if (round == 1) begin
          thr0 = ~thr0;
          thr1 = ~thr1;
          low[w] = int'(thr0);
        end
        if (round >= 2) begin
          thr0 = 12'(low[w]);
          thr1 = 12'(low[w] + 1);
        end
        apb_write(ADDR_WIN + 16'(4 * w), {round == 3, 3'd0, thr1, round == 2, 3'd0, thr0});
      end
      start_run();
      crossings(4);
      for (int step = 0; step < 3; step++)
        for (int e = 0; e < COLS; e++)
          for (int p = 0; p < R / bands; p++) begin
            for (int band = 0; band < bands; band++) begin
              int row;
              int sum;
              row = p + band * R / bands;
              sum = low[e * R + row] + step;
              for (int c = 0; c < 4; c++) fill_column(e + c, row, sum / 4 + ((c < sum % 4) ? 1 : 0));
            end
            table_windows();
            for (int band = 0; band < bands; band++) begin
              int row;
              row = p + band * R / bands;
              if (!table_peak[e][row] || table_sum[e][row] != low[e * R + row] + step)
                bench_fail($sformatf("threshold crossing for window (%0d, %0d) has sum %0d, peak %b", e, row, table_sum[e][row], table_peak[e][row]));
              thresholds_sent++;
            end
            send_packed();
          end
      crossings(10);
      stop_run();
    end
    $display("random: %0d margin, %0d row margin and %0d threshold windows sent", margins_sent, row_margins_sent, thresholds_sent);
  endtask

  task automatic test_gaps();
    configure_all(4);
    apb_write(ADDR_LATENCY, 32'd6);
    nbr_busy = 1'b1;
    l1a_mode = 1;
    l1a_min = 16;
    l1a_max = 40;
    start_run();

    // single beats and whole crossings
    gap_beat_percent = 12;
    gap_crossing_percent = 10;
    crossings(60);
    gap_beat_percent = 0;
    gap_crossing_percent = 0;

    // a train that ends on big deposits, then a long stretch without samples
    big_train_end = 1'b1;
    crossings(2);
    crossings(40);
    traffic_hold = 1'b0;
    crossings(20);

    // short trains between gaps
    for (int k = 0; k < 6; k++) begin
      big_train_end = 1'b1;
      crossings(random_range(2, 6));
      traffic_hold = 1'b0;
      crossings(random_range(1, 5));
    end

    // a new lock as soon as the run bit is back, which is more than 24 cycles after the end of the last one
    l1a_mode = 0;
    traffic_hold = 1'b1;
    clk_cycles(8);
    apb_write(ADDR_CTRL, 32'd0);
    traffic_on = 1'b0;
    traffic_hold = 1'b0;
    apb_write(ADDR_CTRL, 32'd1);
    while (u_check.lock_end_seq < 0) @(negedge clk);
    $display("gaps: new lock %0d cycles after the end of the last one", now_cycle() + 1 - u_check.unlock_cycle);
    @(posedge clk);
    #(0.1);
    crossings_sent = 0;
    traffic_on = 1'b1;
    l1a_mode = 1;
    crossings(30);
    stop_run();
  endtask

  task automatic test_neighbor();
    logic [31:0] value;
    configure_all(4);
    l1a_mode = 1;
    start_run();

    // east-most copy
    nbr_busy = 1'b0;
    crossings(30);

    // busy, then stopping in the middle of a crossing
    nbr_busy = 1'b1;
    crossings(30);
    nbr_stop_at = now_cycle() + 4 * 5 + 2;
    crossings(20);
    nbr_busy = 1'b0;
    nbr_stop_at = 64'h7FFFFFFFFFFFFFFF;
    crossings(5);
    nbr_busy = 1'b1;
    crossings(20);
    read_status(value);

    // framing errors while valid
    nbr_error_beat = 2;
    crossings(10);
    read_status(value);
    if (value[2] !== 1'b1) bench_fail("STATUS.nbr_frame_err not set by a misplaced nbr_e_first");
    clear_status();
    crossings(4);
    read_status(value);
    nbr_drop_first_once = 1'b1;
    crossings(10);
    read_status(value);
    if (value[2] !== 1'b1) bench_fail("STATUS.nbr_frame_err not set by a missing nbr_e_first");
    clear_status();
    nbr_busy = 1'b0;
    crossings(10);
    stop_run();
    if (u_check.nbr_first_offset != 12) bench_fail($sformatf("nbr_w_first came %0d cycles after smp_first", u_check.nbr_first_offset));
  endtask

  task automatic test_readout();
    logic [31:0] value;
    configure_all(4);
    apb_write(ADDR_LATENCY, 32'd4);
    nbr_busy = 1'b1;
    start_run();
    crossings(8);

    // minimum spacing, then each phase
    for (int k = 0; k < 4; k++) begin
      send_l1a();
      clk_cycles(15);
    end
    for (int phase = 0; phase < 4; phase++) begin
      accept_in_phase(phase);
      clk_cycles(random_range(15, 30));
    end

    // too close: ignored and flagged
    clk_cycles(20);
    send_l1a();
    clk_cycles(9);
    send_l1a();
    clk_cycles(30);
    read_status(value);
    if (value[3] !== 1'b1) bench_fail("STATUS.l1a_overlap not set by a close accept");
    clear_status();

    // across the ring's wrap with the longest latency
    l1a_mode = 1;
    l1a_min = 16;
    l1a_max = 60;
    crossings(40);
    l1a_mode = 0;
    clk_cycles(30);
    apb_write(ADDR_LATENCY, 32'd120);
    l1a_mode = 1;
    crossings(140);
    l1a_mode = 0;
    clk_cycles(30);
    for (int phase = 0; phase < 4; phase++) begin
      accept_in_phase(phase);
      clk_cycles(16 + phase);
    end
    l1a_mode = 1;
    l1a_min = 16;
    l1a_max = 20;
    crossings(30);
    read_status(value);
    stop_run();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit error;

    // identity and control
    apb_read(ADDR_ID, value);
    apb_expect(ADDR_ID, 1'b1, 32'hFFFFFFFF, 1'b0, 1'b0);
    apb_read(ADDR_ID, value);
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_STATUS, value);
    apb_read(ADDR_LATENCY, value);
    apb_read(ADDR_COEF, value);
    apb_read(ADDR_SHIFT, value);
    apb_read(ADDR_XING, value);
    for (int w = 0; w < W; w += 9) apb_read(ADDR_WIN + 16'(4 * w), value);

    // every field, with reserved bits set
    apb_write(ADDR_COEF, 32'hFFFFFFFF);
    apb_read(ADDR_COEF, value);
    apb_write(ADDR_COEF, 32'h12345);
    apb_read(ADDR_COEF, value);
    apb_write(ADDR_SHIFT, 32'hFFFFFFFF);
    apb_read(ADDR_SHIFT, value);
    apb_write(ADDR_SHIFT, 32'd5);
    apb_read(ADDR_SHIFT, value);
    apb_write(ADDR_CTRL, 32'hFFFFFFFE);
    apb_read(ADDR_CTRL, value);
    apb_expect(ADDR_XING, 1'b1, 32'h7F, 1'b0, 1'b0);
    apb_read(ADDR_XING, value);
    apb_expect(ADDR_XING, 1'b1, 32'hFFFFFFFF, 1'b0, 1'b0);
    apb_expect(ADDR_ID, 1'b1, 32'h0, 1'b0, 1'b0);
    read_core_registers();

    // latency range
    apb_expect(ADDR_LATENCY, 1'b1, 32'd4, 1'b0, 1'b0);
    apb_read(ADDR_LATENCY, value);
    apb_expect(ADDR_LATENCY, 1'b1, 32'd120, 1'b0, 1'b0);
    apb_expect(ADDR_LATENCY, 1'b1, 32'd3, 1'b1, 1'b0);
    apb_read(ADDR_LATENCY, value);
    apb_expect(ADDR_LATENCY, 1'b1, 32'd121, 1'b1, 1'b0);
    apb_expect(ADDR_LATENCY, 1'b1, 32'd0, 1'b1, 1'b0);
    apb_expect(ADDR_LATENCY, 1'b1, 32'd127, 1'b1, 1'b0);
    apb_read(ADDR_LATENCY, value);
    apb_expect(ADDR_LATENCY, 1'b1, 32'd77, 1'b0, 1'b0);
    apb_read(ADDR_LATENCY, value);

    // a refusal by the core leaves no error behind for the next window or pedestal access
    apb_expect(ADDR_LATENCY, 1'b1, 32'd2, 1'b1, 1'b0);
    apb_read(ADDR_WIN + 16'(4 * 7), value);
    apb_expect(ADDR_LATENCY, 1'b1, 32'd125, 1'b1, 1'b0);
    apb_write(ped_address(3, 17, 0), 32'h01020304);
    apb_expect(ADDR_LATENCY, 1'b1, 32'd1, 1'b1, 1'b0);
    apb_read(ped_address(3, 17, 0), value);

    // windows of every tile, with every bit set, then clear, then random
    for (int w = 0; w < W; w++) apb_write(ADDR_WIN + 16'(4 * w), 32'hFFFFFFFF);
    for (int w = 0; w < W; w++) apb_read(ADDR_WIN + 16'(4 * w), value);
    for (int w = W - 1; w >= 0; w--) apb_write(ADDR_WIN + 16'(4 * w), 32'h0);
    for (int w = 0; w < W; w += 3) apb_read(ADDR_WIN + 16'(4 * w), value);
    for (int w = 0; w < W; w++) apb_write(ADDR_WIN + 16'(4 * w), random32());
    for (int w = W - 1; w >= 0; w--) apb_read(ADDR_WIN + 16'(4 * w), value);
    apb_write(ADDR_WIN + 16'(4 * (W - 1)), 32'hFFFFFFFF);
    apb_read(ADDR_WIN + 16'(4 * (W - 1)), value);

    // pedestal halves of every memory
    for (int tile = 0; tile < 4; tile++)
      for (int k = 0; k < 3; k++) begin
        int word;
        word = (k == 0) ? 0 : (k == 1) ? 255 : random_range(1, 254);
        apb_write(ped_address(tile, word, 0), random32());
        apb_write(ped_address(tile, word, 1), random32());
        apb_read(ped_address(tile, word, 0), value);
        apb_read(ped_address(tile, word, 1), value);
        apb_write(ped_address(tile, word, 1), random32());
        apb_read(ped_address(tile, word, 0), value);
        apb_read(ped_address(tile, word, 1), value);
      end

    // unmapped, refused in the first access cycle
    apb_expect(16'h001C, 1'b0, 32'd0, 1'b1, 1'b1);
    apb_expect(16'h0020, 1'b1, 32'd1, 1'b1, 1'b1);
    apb_expect(16'h0FFC, 1'b0, 32'd0, 1'b1, 1'b1);
    apb_expect(ADDR_WIN + 16'(4 * W), 1'b0, 32'd0, 1'b1, 1'b1);
    apb_expect(ADDR_WIN + 16'(4 * W), 1'b1, 32'd0, 1'b1, 1'b1);
    apb_expect(16'h1FFC, 1'b1, 32'd0, 1'b1, 1'b1);
    apb_expect(16'h2000, 1'b0, 32'd0, 1'b1, 1'b1);
    apb_expect(16'h7FFC, 1'b0, 32'd0, 1'b1, 1'b1);
    apb_expect(16'hA000, 1'b0, 32'd0, 1'b1, 1'b1);
    apb_expect(16'hFFFC, 1'b1, 32'd0, 1'b1, 1'b1);
    apb_read(ADDR_COEF, value);

    // not word aligned, refused in the first access cycle, then the words they would have hit
    for (int k = 0; k < 14; k++) begin
      logic [15:0] address;
      address = ADDR_UNALIGNED[k % 7];
      if (k < 7) apb_expect(address + 16'(1 + k % 3), k % 4 != 3, 32'h0123_4561 + 32'(k), 1'b1, 1'b1);
      else apb_read(address, value);
    end

    // status clear, with errors from running
    configure_pedestals(2);
    configure_filter();
    apb_write(ped_address(1, 5, 0), 32'h0BADF00D);
    apb_write(ped_address(2, 9, 1), 32'h600DCAFE);
    apb_write(ped_address(1, 6, 0), 32'h11223344);
    apb_write(ped_address(2, 40, 1), 32'h55667788);
    start_run();
    crossings(10);
    apb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1) bench_fail("STATUS.locked low while running");
    apb_read(ADDR_XING, value);
    apb_expect(ADDR_XING, 1'b1, 32'h0, 1'b0, 1'b0);
    apb_expect(ADDR_ID, 1'b1, 32'h0000FFFF, 1'b0, 1'b0);
    read_core_registers();
    send_l1a();
    clk_cycles(4);
    send_l1a();
    clk_cycles(30);
    read_status(value);
    apb_write(ADDR_STATUS, 32'hFFFFFFF7);
    read_status(value);
    apb_write(ADDR_STATUS, 32'h8);
    read_status(value);
    status_clear_sweep();

    // pedestals while running are refused at once and leave the memory alone
    apb_expect(ped_address(1, 5, 0), 1'b1, 32'hDEADBEEF, 1'b1, 1'b1);
    apb_expect(ped_address(2, 9, 1), 1'b0, 32'd0, 1'b1, 1'b1);
    apb_read(ADDR_LATENCY, value);
    apb_write(ADDR_LATENCY, 32'd50);
    apb_read(ADDR_LATENCY, value);

    // An APB reset restarts the synchronized run bit from zero, so the next pedestal
    // access passes the quick check and the core refuses it after the handshake.
    for (int k = 0; k < 2; k++) begin
      apb_reset_pulse(apb_rst_min_ns);
      apb_expect(k == 0 ? ped_address(1, 6, 0) : ped_address(2, 40, 1), k == 0, 32'hCAFEF00D, 1'b1, 1'b0);
      if (apb_cycles < 2) bench_fail("pedestal access after presetn refused before the handshake");
      crossings(4);
    end
    stop_run();

    // the same with run set and no samples, so that no lock is held
    apb_write(ADDR_CTRL, 32'd1);
    clk_cycles(20);
    apb_reset_pulse(apb_rst_min_ns);
    apb_expect(ped_address(1, 5, 0), 1'b1, 32'hCAFEF00D, 1'b1, 1'b0);
    if (apb_cycles < 2) bench_fail("pedestal access after presetn refused before the handshake");
    apb_write(ADDR_CTRL, 32'd0);
    clk_cycles(20);

    apb_read(ped_address(1, 5, 0), value);
    apb_read(ped_address(2, 9, 1), value);
    apb_read(ped_address(1, 6, 0), value);
    apb_read(ped_address(2, 40, 1), value);
    apb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0) bench_fail("STATUS.locked high after run was cleared");
    apb_read(ADDR_XING, value);
  endtask

  task automatic read_core_registers();
    logic [31:0] value;
    apb_read(ADDR_ID, value);
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_STATUS, value);
    apb_read(ADDR_LATENCY, value);
    apb_read(ADDR_COEF, value);
    apb_read(ADDR_SHIFT, value);
    apb_read(ADDR_XING, value);
  endtask

  // STATUS CLEAR AGAINST AN ERROR
  // C0 is the first clk edge after the pclk edge at which the front end raises its
  // request, so a read and a clear of STATUS reach the core in the same cycle after C0.
  // A close l1a is sent at C0 + offset. For every offset, either the read sees
  // l1a_overlap or the bit survives the clear, and never both.
  function automatic longint clk_edge_after(input real time_ns);
    real position;
    position = (time_ns - 0.5 - period_ns / 2.0) / period_ns;
    if (position - $floor(position) < 0.001 || $ceil(position) - position < 0.001) return -1;
    return longint'($ceil(position));
  endfunction

  task automatic status_race(input bit clear, input int offset, output int seen);
    logic [31:0] value;
    bit error;
    int lead;
    longint first_edge;
    seen = -1;
    lead = 0;
    while ((lead + 2.5) * pclk_period_ns < 6.0 * period_ns) lead++;
    @(negedge pclk);
    first_edge = clk_edge_after($realtime + (lead + 2.5) * pclk_period_ns);
    if (first_edge < 0 || first_edge + offset - 2 <= now_cycle()) return;
    l1a_at = first_edge + offset - 2;
    l1a_also_at = first_edge + offset;
    pclk_cycles(lead);
    apb_access(ADDR_STATUS, clear, 32'h8, value, error);
    if (clear) begin
      clk_cycles(20);
      apb_read(ADDR_STATUS, value);
    end
    seen = int'(value[3]);
    clk_cycles(20);
    clear_status();
    clk_cycles(20);
  endtask

  task automatic status_clear_sweep();
    int read_seen;
    int clear_left;
    bit early;
    bit late;
    early = 1'b0;
    late = 1'b0;
    for (int offset = -2; offset <= 3; offset++) begin
      status_race(1'b0, offset, read_seen);
      status_race(1'b1, offset, clear_left);
      if (read_seen >= 0 && clear_left >= 0) begin
        if (read_seen + clear_left != 1)
          bench_fail($sformatf("l1a_overlap at offset %0d: the read sees %0d and the clear leaves %0d", offset, read_seen, clear_left));
        if (read_seen == 1) early = 1'b1;
        else late = 1'b1;
      end
    end
    if (!early || !late) bench_fail("the STATUS sweep never put the error on both sides of the access");
    l1a_at = -1;
    l1a_also_at = -1;
  endtask

  task automatic test_phase();
    logic [31:0] value;

    // close accepts without the lock leave no mark
    send_l1a();
    clk_cycles(4);
    send_l1a();
    clk_cycles(20);
    read_status(value);
    if (value[3] !== 1'b0) bench_fail("STATUS.l1a_overlap set by accepts without the lock");

    configure_all(4);
    nbr_busy = 1'b1;
    l1a_mode = 1;
    start_run();
    crossings(20);

    // smp_first on an invalid beat is no error
    first_on_gap_once = 1'b1;
    crossings(10);
    read_status(value);

    // smp_first one beat late
    phase_error_beat = 2;
    crossings(20);
    read_status(value);
    if (value[1] !== 1'b1) bench_fail("STATUS.smp_phase_err not set by a misplaced smp_first");
    clear_status();
    crossings(5);
    read_status(value);

    // smp_first missing in beat 0
    drop_first_once = 1'b1;
    crossings(20);
    read_status(value);
    if (value[1] !== 1'b1) bench_fail("STATUS.smp_phase_err not set by a missing smp_first");
    clear_status();
    phase_error_beat = 1;
    crossings(20);
    phase_error_beat = 3;
    crossings(20);
    read_status(value);
    clear_status();
    stop_run();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    real delay;
    configure_all(4);
    nbr_busy = 1'b1;
    l1a_mode = 1;
    start_run();
    crossings(30);

    // core reset alone in mid-traffic, then an access in the first pclk cycle after it
    @(negedge clk);
    #(1.37);
    core_reset_pulse(rst_min_ns);
    @(posedge pclk);
    apb_access(ADDR_COEF, 1'b0, 32'd0, value, error);
    apb_read(ADDR_COEF, value);
    pclk_cycles(6);
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_LATENCY, value);
    traffic_on = 1'b0;
    configure_filter();
    configure_windows(W);
    start_run();
    crossings(30);

    // APB reset alone in mid-traffic, then an access in the first cycle after it
    #(3.1);
    apb_reset_pulse(apb_rst_min_ns);
    apb_read(ADDR_COEF, value);
    crossings(20);

    // no transfer completes while presetn is low
    fork
      apb_reset_pulse(6.0 * pclk_period_ns);
      begin
        #(0.7);
        apb_offer_in_reset(ADDR_COEF);
      end
    join
    apb_read(ADDR_LATENCY, value);
    crossings(10);

    // APB reset in every clk cycle of a core write, with traffic running
    l1a_mode = 0;
    for (int offset = 0; offset < 30; offset++) begin
      logic [31:0] latency;
      latency = 32'(random_range(4, 120));
      fork
        apb_write(ADDR_LATENCY, latency);
        begin
          @(posedge psel);
          #(offset * period_ns + 0.29);
          apb_reset_pulse(apb_rst_min_ns);
        end
      join
      pclk_cycles(1);
      // the read carries a legal LATENCY as its write data, which the core must not take
      apb_access(ADDR_LATENCY, 1'b0, (latency == 32'd5) ? 32'd6 : 32'd5, value, error);
    end
    l1a_mode = 1;
    crossings(20);
    stop_run();

    // core reset in every clk cycle of a core write
    for (int offset = 0; offset < 30; offset++) begin
      fork
        apb_write(ADDR_WIN + 16'(4 * random_range(0, W - 1)), random32());
        begin
          @(posedge psel);
          #(offset * period_ns + 0.41);
          core_reset_pulse(rst_min_ns);
        end
      join
      apb_access(ADDR_SHIFT, 1'b0, 32'd0, value, error);
      pclk_cycles(6);
      apb_read(ADDR_SHIFT, value);
    end

    // both resets together in every clk cycle of a core read
    for (int offset = 0; offset < 30; offset += 3) begin
      fork
        apb_access(ADDR_COEF, 1'b0, 32'd0, value, error);
        begin
          @(posedge psel);
          #(offset * period_ns + 0.53);
          both_resets(rst_min_ns);
        end
      join
      apb_read(ADDR_LATENCY, value);
      pclk_cycles(6);
      apb_read(ADDR_LATENCY, value);
    end

    // accesses deep in a core reset end at once, and accepts and samples are ignored
    fork
      core_reset_pulse(60.0 * period_ns);
      begin
        pclk_cycles(5);
        apb_expect(ADDR_COEF, 1'b0, 32'd0, 1'b1, 1'b1);
        apb_expect(ADDR_WIN, 1'b1, 32'd5, 1'b1, 1'b1);
        apb_expect(ped_address(0, 3, 1), 1'b0, 32'd0, 1'b1, 1'b1);
        apb_expect(ADDR_ID, 1'b0, 32'd0, 1'b1, 1'b1);
      end
      begin
        traffic_on = 1'b1;
        clk_cycles(5);
        send_l1a();
        clk_cycles(20);
        send_l1a();
      end
    join
    traffic_on = 1'b0;
    pclk_cycles(6);

    // both resets in mid-traffic, at a random time
    configure_all(2);
    nbr_busy = 1'b1;
    start_run();
    crossings(20);
    delay = random_range(0, 200) * 0.0333;
    #(delay);
    both_resets(rst_min_ns);
    pclk_cycles(6);
    start_run();
    crossings(30);
    stop_run();

    // a core reset in a cycle that shows beat 0 of a readout, of nbr_w and of the hit map,
    // and then in a cycle with hit bits set
    for (int bus = 0; bus < 4; bus++) begin
      configure_filter();
      configure_windows(W);
      apb_write(ADDR_LATENCY, 32'd8);
      nbr_busy = 1'b1;
      start_run();
      crossings(12);
      if (bus == 0) send_l1a();
      reset_at_first(bus);
      traffic_on = 1'b0;
      nbr_busy = 1'b0;
      pclk_cycles(8);
    end

    // nbr_e_* with nbr_e_first in every cycle until the core has left its reset
    nbr_first_always = 1'b1;
    @(negedge clk);
    #(1.7);
    rst_n = 1'b0;
    #(rst_min_ns);
    @(negedge clk);
    #(1.1);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(0.1);
    nbr_first_always = 1'b0;
    pclk_cycles(10);
    apb_access(ADDR_STATUS, 1'b0, 32'd0, value, error);
    if (error || value[2] !== 1'b0) bench_fail($sformatf("STATUS reads %h after nbr_e_* framed wrongly during the core reset", value));
  endtask

  // assert rst_n in the cycle in which beat 0 of a readout (0), nbr_w (1) or the hit map (2),
  // or a hit beat with bits set (3), is on the pins
  task automatic reset_at_first(input int bus);
    bit seen;
    seen = 1'b0;
    for (int k = 0; k < 200 && !seen; k++) begin
      @(negedge clk);
      case (bus)
        0: seen = ro_valid === 1'b1 && ro_first === 1'b1;
        1: seen = nbr_w_valid === 1'b1 && nbr_w_first === 1'b1;
        2: seen = hit_valid === 1'b1 && hit_first === 1'b1;
        default: seen = hit_valid === 1'b1 && hit_data !== '0;
      endcase
    end
    if (!seen) bench_fail($sformatf("no beat 0 on bus %0d to reset against", bus));
    #(0.3);
    core_reset_pulse(rst_min_ns);
  endtask

  task automatic test_pedestal_reset();
    logic [31:0] value;
    bit error;
    int sweep_word [32];

    // known memory contents
    for (int tile = 0; tile < 4; tile++)
      for (int word = 0; word < 256; word++) begin
        logic [63:0] data;
        data = {random32(), random32()};
        write_pedestal_word(tile, word, data);
      end

    // a core reset in every clk cycle of a pedestal write
    for (int offset = 0; offset < 32; offset++) begin
      int tile;
      int word;
      int half;
      tile = offset % 4;
      word = random_range(0, 255);
      half = offset % 2;
      fork
        apb_write(ped_address(tile, word, half), random32());
        begin
          @(posedge psel);
          #(offset * period_ns + 0.37);
          core_reset_pulse(rst_min_ns);
        end
      join
      pclk_cycles(6);
    end

    // read back all of it
    for (int tile = 0; tile < 4; tile++)
      for (int word = 0; word < 256; word++) begin
        apb_read(ped_address(tile, word, 0), value);
        apb_read(ped_address(tile, word, 1), value);
      end
  endtask

  // SCAN AND TEST MODE
  bit scan_chains_seen;

  // Ones go into every chain while scan_en is high. In RTL the chains are empty and
  // scan_out stays low. In a netlist with chains ones come out, every flop has
  // shifted, and the bench resets the unit and reloads it.
  task automatic scan_pulse(input int count);
    scan_in = '1;
    @(negedge clk);
    scan_en = 1'b1;
    repeat (count) begin
      @(negedge clk);
      if ((|scan_out) === 1'b1 && !scan_chains_seen) begin
        scan_chains_seen = 1'b1;
        u_check.scan_state_lost();
        $display("scan: chains found behind scan_out, state reloaded after the shift");
      end
    end
    scan_en = 1'b0;
    scan_in = '0;
    clk_cycles(2);
    if (scan_chains_seen) begin
      both_resets(rst_min_ns);
      pclk_cycles(6);
    end
  endtask

  task automatic read_configuration();
    logic [31:0] value;
    for (int w = 0; w < W; w++) apb_read(ADDR_WIN + 16'(4 * w), value);
    apb_read(ADDR_LATENCY, value);
    apb_read(ADDR_COEF, value);
    apb_read(ADDR_SHIFT, value);
  endtask

  task automatic test_scan();
    logic [31:0] value;

    // Test mode: presetn reaches the front end directly, so an access set up in
    // the first pclk cycle after it is answered as usual.
    test_mode = 1'b1;
    pclk_cycles(2);
    for (int k = 0; k < 4; k++) begin
      @(posedge pclk);
      presetn = 1'b0;
      #(apb_rst_min_ns);
      @(posedge pclk);
      #(pclk_period_ns * (0.05 + 0.1 * k));
      presetn = 1'b1;
      if (k % 2 == 0) apb_expect(16'h0020, 1'b0, 32'd0, 1'b1, 1'b1);
      else apb_expect(ADDR_COEF, 1'b0, 32'd0, 1'b0, 1'b0);
    end

    // Test mode: rst_n reaches the core directly, and core ready needs only the two
    // pclk edges of its synchronizer. Release just before a pclk edge, set up two later.
    for (int k = 0; k < 6; k++) begin
      @(posedge pclk);
      rst_n = 1'b0;
      #(rst_min_ns);
      @(posedge pclk);
      #(pclk_period_ns - 0.4 - 0.3 * k);
      rst_n = 1'b1;
      pclk_cycles(1);
      apb_expect((k % 2 == 0) ? ADDR_LATENCY : ADDR_WIN + 16'(4 * k), 1'b0, 32'd0, 1'b0, 1'b0);
    end

    // traffic in test mode
    configure_all(4);
    nbr_busy = 1'b1;
    l1a_mode = 1;
    start_run();
    crossings(40);
    stop_run();
    test_mode = 1'b0;
    nbr_busy = 1'b0;
    l1a_mode = 0;

    // Scan enable opens every clock gate, so each gated register loads its data input:
    // WIN the data of the last window transfer, LATENCY, COEF and SHIFT their fields of
    // the last transfer that reached the core.
    scan_chains_seen = 1'b0;
    for (int w = 0; w < W; w++) apb_write(ADDR_WIN + 16'(4 * w), random_win());
    apb_write(ADDR_LATENCY, 32'd99);
    apb_write(ADDR_COEF, 32'h13579);
    apb_write(ADDR_SHIFT, 32'd5);
    apb_write(ADDR_WIN + 16'(4 * 17), 32'h0A5C_803A);
    scan_pulse(3000);
    if (!scan_chains_seen) read_configuration();

    // the last transfer is a register write, so WIN loads other data than the rest
    apb_write(ADDR_WIN + 16'(4 * 3), 32'h8123_0456);
    apb_write(ADDR_LATENCY, 32'd77);
    apb_read(ADDR_ID, value);
    scan_pulse(300);
    if (!scan_chains_seen) read_configuration();

    // normal operation afterwards
    configure_all(4);
    apb_write(ADDR_LATENCY, 32'd40);
    nbr_busy = 1'b1;
    l1a_mode = 1;
    start_run();
    crossings(60);
    stop_run();
  endtask

  // VECTORS FROM THE MODEL
  logic [31:0]       vector_meta [0:7];
  logic [47:0]       vector_config [0:4095];
  logic [STIM_W-1:0] vector_stim [0:MAX_VECTOR_CYCLES-1];
  logic [EXPECT_W-1:0] vector_expect [0:MAX_VECTOR_CYCLES-1];
  int     vector_index;
  int     vector_cycles;
  int     vector_mismatches;

  task automatic test_vectors();
    string folder;
    logic [31:0] value;
    int cycles;
    if (!$value$plusargs("vectors=%s", folder)) folder = "tb/vectors";
    for (int i = 0; i < 8; i++) vector_meta[i] = 'x;
    $readmemh({folder, "/meta.hex"}, vector_meta);
    $readmemh({folder, "/config.hex"}, vector_config);
    $readmemh({folder, "/stim.hex"}, vector_stim);
    $readmemh({folder, "/expect.hex"}, vector_expect);
    if (vector_meta[0] !== 32'(R)) begin
      bench_fail($sformatf("vectors are for %0d rows, the design has %0d", vector_meta[0], R));
      return;
    end
    cycles = int'(vector_meta[1]);
    vector_cycles = cycles;
    if (cycles > MAX_VECTOR_CYCLES) begin
      bench_fail("vectors too long");
      return;
    end
    for (int i = 0; i < int'(vector_meta[2]); i++) apb_write(vector_config[i][47:32], vector_config[i][31:0]);
    clear_status();
    apb_write(ADDR_CTRL, 32'd1);
    clk_cycles(4);
    vector_mismatches = 0;
    vector_index = 0;
    @(posedge clk);
    #(0.1);
    vector_drive = 1'b1;
    wait (vector_index >= cycles);
    vector_drive = 1'b0;
    stop_run();
    read_status(value);
    if (value[3:1] !== vector_meta[3][3:1]) bench_fail($sformatf("STATUS errors %b, the model gives %b", value[3:1], vector_meta[3][3:1]));
    if (vector_mismatches > 0) bench_fail($sformatf("%0d output beats differ from the model's", vector_mismatches));
    $display("vectors: %0d cycles compared with the model", cycles);
  endtask

  always @(negedge clk) begin
    logic [STIM_W-1:0] word;
    if (vector_drive && vector_index < vector_cycles) begin
      word = vector_stim[vector_index];
      smp_data = word[SMP_DATA_W-1:0];
      smp_slot = word[SMP_DATA_W +: 6];
      smp_first = word[SMP_DATA_W + 6];
      smp_valid = word[SMP_DATA_W + 7];
      nbr_e_data = word[SMP_DATA_W + 8 +: NBR_DATA_W];
      nbr_e_first = word[SMP_DATA_W + 8 + NBR_DATA_W];
      nbr_e_valid = word[SMP_DATA_W + 9 + NBR_DATA_W];
      l1a = word[SMP_DATA_W + 10 + NBR_DATA_W];
    end else if (vector_drive) begin
      smp_valid = 1'b0;
      smp_first = 1'b0;
      nbr_e_valid = 1'b0;
      nbr_e_first = 1'b0;
      l1a = 1'b0;
    end
  end

  // each bus in the expected word is data, then first, then valid
  always @(posedge clk) begin
    logic [EXPECT_W-1:0] want;
    logic valid;
    logic first;
    logic [NBR_DATA_W-1:0] nbr;
    logic [HIT_DATA_W-1:0] hit;
    logic [RO_DATA_W-1:0] ro;
    if (vector_drive && vector_index < vector_cycles) begin
      want = vector_expect[vector_index];
      {valid, first, nbr} = want[0 +: NBR_DATA_W + 2];
      if (nbr_w_valid !== valid || valid && (nbr_w_first !== first || nbr_w_data !== nbr)) vector_miss("nbr_w");
      {valid, first, hit} = want[NBR_DATA_W + 2 +: HIT_DATA_W + 2];
      if (hit_valid !== valid || valid && (hit_first !== first || hit_data !== hit)) vector_miss("hit");
      {valid, first, ro} = want[NBR_DATA_W + HIT_DATA_W + 4 +: RO_DATA_W + 2];
      if (ro_valid !== valid || valid && (ro_first !== first || ro_data !== ro)) vector_miss("ro");
      vector_index++;
    end
  end

  function automatic void vector_miss(input string bus);
    vector_mismatches++;
    if (vector_mismatches <= 10) $display("ERROR at %0.1f ns: %s differs from the model in vector cycle %0d", $realtime, bus, vector_index);
  endfunction

  // MAIN
  initial begin
    int seed;
    real limit_ns;
    vector_drive = 1'b0;
    vector_index = 0;
    vector_cycles = 0;
    vector_mismatches = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_apb = $test$plusargs("trace_apb");
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) pclk_period_ns = 20.0;
    pclk_offset_ns = 3.0 + (seed % 7) * 1.7;
    start_bench(seed);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "gaps": test_gaps();
      "neighbor": test_neighbor();
      "readout": test_readout();
      "apb": test_apb();
      "phase": test_phase();
      "resets": test_resets();
      "pedreset": test_pedestal_reset();
      "scan": test_scan();
      "vectors": test_vectors();
      default: bench_fail({"unknown test ", test_name});
    endcase
    clk_cycles(40);
    finish_bench();
  end

  // watchdog: a run that stalls ends as a failure
  initial begin
    #(2_000_000.0);
    $display("ERROR: watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_bench();
    if (test_name == "workload" && u_check.hit_frames > 1) begin
      $display("FIGURE cycles_per_crossing %0.3f", real'(u_check.last_hit_cycle - u_check.first_hit_cycle) / real'(u_check.hit_frames - 1));
      $display("FIGURE trigger_latency_cycles %0d", u_check.worst_latency);
      $display("FIGURE traffic_from_ns %0.1f", workload_from_ns);
      $display("FIGURE traffic_to_ns %0.1f", workload_to_ns);
    end
    $display("%s: %0d hit frames, %0d accepts; data compared in %0d nbr_w, %0d hit (%0d bits set) and %0d ro beats",
             test_name, u_check.hit_frames, u_check.accepts, u_check.compared_nbr, u_check.compared_hit, u_check.hit_bits, u_check.compared_ro);
    $display("%s: %0d checker errors, %0d bench errors", test_name, u_check.errors, bench_errors);
    if (u_check.errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
