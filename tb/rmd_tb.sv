// Self-checking top-level testbench of rmd_top
module rmd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case memory sizes
  localparam int MAX_PICTURES = 16;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 16384;
  localparam int TILE_BEATS = 256;
  localparam int TILE_BLOCKS = 64;
  localparam int SPACING_PICTURES = 120;
  localparam int SPACING_GAP = 40;

  // reset lengths and limits
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int STATUS_AGE = 10;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 400;
  localparam int MAX_ERRORS = 30;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PIC_SIZE = 12'h00c;
  localparam logic [11:0] ADDR_LAMBDA = 12'h010;
  localparam logic [11:0] ADDR_DISCOUNT = 12'h014;
  localparam logic [11:0] ADDR_FILTER0 = 12'h018;
  localparam logic [11:0] ADDR_FILTER1 = 12'h01c;
  localparam logic [11:0] ADDR_FILTER2 = 12'h020;

  localparam logic [31:0] MASK_PIC_SIZE = 32'h01ff_01ff;
  localparam logic [31:0] MASK_VALUE = 32'h000f_ffff;
  localparam logic [31:0] MASK_FILTER2 = 32'h0000_0001;
  localparam logic [31:0] MASK_ID = 32'hffff_000f;

  // configuration {filter, discount, lambda, height_m1, width_m1}
  localparam logic [122:0] RESET_CONFIG = {65'd0, 20'd0, 20'd24, 9'd269, 9'd479};

  // rec_ready behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_MANUAL = 1;
  localparam int READY_RANDOM = 2;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic src_valid = 1'b0;
  logic src_ready;
  logic src_sof = 1'b0;
  logic [127:0] src_data = '0;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic rec_last;
  logic [63:0] rec_data;
  logic [511:0] bus_in_data = '0;
  logic [31:0] bus_in_side = '0;
  logic [511:0] bus_out_data;
  logic [31:0] bus_out_side;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Inputs reach the DUT 100 ps after the bench drives them. Without this, Verilator lets a
  // bench write made at a clock edge reach the flops at that same edge. Monitors read these
  // copies, which hold what the DUT sampled at the edge.
  wire pin_rst_n;
  wire pin_presetn;
  wire [11:0] pin_paddr;
  wire pin_psel;
  wire pin_penable;
  wire pin_pwrite;
  wire [31:0] pin_pwdata;
  wire pin_src_valid;
  wire pin_src_sof;
  wire [127:0] pin_src_data;
  wire pin_rec_ready;
  wire [511:0] pin_bus_in_data;
  wire [31:0] pin_bus_in_side;
  wire pin_scan_en;
  wire [15:0] pin_scan_in;

  assign #0.1 pin_rst_n = rst_n;
  assign #0.1 pin_presetn = presetn;
  assign #0.1 pin_paddr = paddr;
  assign #0.1 pin_psel = psel;
  assign #0.1 pin_penable = penable;
  assign #0.1 pin_pwrite = pwrite;
  assign #0.1 pin_pwdata = pwdata;
  assign #0.1 pin_src_valid = src_valid;
  assign #0.1 pin_src_sof = src_sof;
  assign #0.1 pin_src_data = src_data;
  assign #0.1 pin_rec_ready = rec_ready;
  assign #0.1 pin_bus_in_data = bus_in_data;
  assign #0.1 pin_bus_in_side = bus_in_side;
  assign #0.1 pin_scan_en = scan_en;
  assign #0.1 pin_scan_in = scan_in;

  rmd_top dut (
    .clk(clk),
    .rst_n(pin_rst_n),
    .pclk(pclk),
    .presetn(pin_presetn),
    .paddr(pin_paddr),
    .psel(pin_psel),
    .penable(pin_penable),
    .pwrite(pin_pwrite),
    .pwdata(pin_pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .src_valid(pin_src_valid),
    .src_ready(src_ready),
    .src_sof(pin_src_sof),
    .src_data(pin_src_data),
    .rec_valid(rec_valid),
    .rec_ready(pin_rec_ready),
    .rec_last(rec_last),
    .rec_data(rec_data),
    .bus_in_data(pin_bus_in_data),
    .bus_in_side(pin_bus_in_side),
    .bus_out_data(bus_out_data),
    .bus_out_side(bus_out_side),
    .scan_en(pin_scan_en),
    .scan_in(pin_scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period_ns = 1.0;
  realtime clk_edge_time = -1.0;
  realtime pclk_edge_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
      if (clk) clk_edge_time = $realtime;
    end
  end

  // pclk runs 0.26% slow and starts at an odd offset, so its phase against
  // clk drifts through a whole clk period every 38 pclk cycles.
  initial begin
    #3.7;
    forever begin
      #5.013;
      pclk = ~pclk;
      if (pclk) pclk_edge_time = $realtime;
    end
  end

  // A drive made between edges could land within the input delay of the next edge, which the
  // bench would count as a cycle that the DUT never saw. Drives start on an edge instead.
  task automatic align_clk();
    if ($realtime != clk_edge_time) @(posedge clk);
  endtask

  task automatic align_pclk();
    if ($realtime != pclk_edge_time) @(posedge pclk);
  endtask

  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // random numbers of our own, so that every simulator sees the same traffic
  int unsigned random_state = 32'h2545_f491;
  int unsigned bus_random_state = 32'h9e37_79b9;
  int unsigned ready_random_state = 32'h7f4a_7c15;

  function automatic int unsigned shuffle(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function int unsigned random_below(input int unsigned limit);
    random_state = shuffle(random_state);
    return random_state % limit;
  endfunction

  // errors and the end of a run
  int errors = 0;
  string test_name = "workload";
  longint watchdog_cycles = 400000;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $fatal(1, "bench failed");
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    forever @(posedge clk);
  endtask

  // case data
  string case_root = "tests/cases";
  int picture_count = 0;
  int beat_total = 0;
  int record_total = 0;
  logic [31:0] meta_mem [0:2];
  logic [123:0] config_mem [0:MAX_PICTURES-1];
  logic [128:0] beat_mem [0:MAX_BEATS-1];
  logic [255:0] record_mem [0:MAX_RECORDS-1];
  logic [31:0] picture_beats_mem [0:MAX_PICTURES-1];
  logic [31:0] picture_records_mem [0:MAX_PICTURES-1];
  int picture_beat_first [0:MAX_PICTURES-1];
  int picture_record_first [0:MAX_PICTURES-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit case_exists(input string name);
    return file_exists({case_root, "/", name, "/meta.hex"});
  endfunction

  task automatic load_case(input string name);
    string dir;
    int beat_sum;
    int record_sum;
    dir = {case_root, "/", name, "/"};
    if (!file_exists({dir, "meta.hex"}) || !file_exists({dir, "config.hex"}) ||
        !file_exists({dir, "beats.hex"}) || !file_exists({dir, "records.hex"}) ||
        !file_exists({dir, "picture_beats.hex"}) || !file_exists({dir, "picture_records.hex"})) begin
      fail($sformatf("case %s is incomplete or missing in %s", name, case_root));
      finish_bench();
    end
    meta_mem = '{default: 'x};
    $readmemh({dir, "meta.hex"}, meta_mem);
    if ($isunknown(meta_mem[0]) || $isunknown(meta_mem[1]) || $isunknown(meta_mem[2])) begin
      fail($sformatf("case %s: meta.hex unreadable", name));
      finish_bench();
    end
    picture_count = meta_mem[0];
    beat_total = meta_mem[1];
    record_total = meta_mem[2];
    if (picture_count < 1 || picture_count > MAX_PICTURES || beat_total > MAX_BEATS ||
        record_total > MAX_RECORDS) begin
      fail($sformatf("case %s too large for the bench: %0d pictures, %0d beats, %0d records",
                     name, picture_count, beat_total, record_total));
      finish_bench();
    end
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "beats.hex"}, beat_mem);
    $readmemh({dir, "records.hex"}, record_mem);
    $readmemh({dir, "picture_beats.hex"}, picture_beats_mem);
    $readmemh({dir, "picture_records.hex"}, picture_records_mem);

    beat_sum = 0;
    record_sum = 0;
    for (int p = 0; p < picture_count; p++) begin
      picture_beat_first[p] = beat_sum;
      picture_record_first[p] = record_sum;
      beat_sum += picture_beats_mem[p];
      record_sum += picture_records_mem[p];
      if (beat_mem[picture_beat_first[p]][128] !== 1'b1)
        fail($sformatf("case %s: picture %0d does not start with src_sof", name, p));
    end
    if (beat_sum != beat_total || record_sum != record_total)
      fail($sformatf("case %s: picture counts add up to %0d beats and %0d records, meta.hex says %0d and %0d",
                     name, beat_sum, record_sum, beat_total, record_total));
    if ($isunknown(beat_mem[beat_total-1]) || $isunknown(record_mem[record_total-1]))
      fail($sformatf("case %s: beats.hex or records.hex is shorter than meta.hex says", name));
    $display("case %s: %0d pictures, %0d beats, %0d records", name, picture_count, beat_total,
             record_total);
  endtask

  function automatic logic [122:0] picture_config(input int p);
    return config_mem[p][122:0];
  endfunction

  // configuration fields
  function automatic logic [31:0] config_pic_size(input logic [122:0] config_value);
    return {7'd0, config_value[17:9], 7'd0, config_value[8:0]};
  endfunction

  function automatic logic [31:0] config_lambda(input logic [122:0] config_value);
    return {12'd0, config_value[37:18]};
  endfunction

  function automatic logic [31:0] config_discount(input logic [122:0] config_value);
    return {12'd0, config_value[57:38]};
  endfunction

  function automatic logic [31:0] config_filter(input logic [122:0] config_value, input int index);
    logic [95:0] filter;
    filter = {31'd0, config_value[122:58]};
    return filter[32*index +: 32];
  endfunction

  function automatic logic [122:0] make_config(input logic [64:0] filter, input logic [19:0] discount,
                                               input logic [19:0] lambda, input logic [8:0] height_m1,
                                               input logic [8:0] width_m1);
    return {filter, discount, lambda, height_m1, width_m1};
  endfunction

  // APB master
  bit apb_waits_allowed = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, output int waits,
                            input bit aligned = 1'b0);
    if (aligned) align_pclk();
    else @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? write_data : 32'h0;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    if (pready !== 1'b1)
      fail($sformatf("APB access to 0x%03h never completed (pready %b)", address, pready));
    read_data = prdata;
    error = pslverr;
    if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
      fail($sformatf("APB access to 0x%03h completed with unknown prdata or pslverr", address));
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data,
                           input bit expect_error = 1'b0, input bit aligned = 1'b0);
    logic [31:0] unused;
    logic error;
    int waits;
    apb_access(1'b1, address, write_data, unused, error, waits, aligned);
    if (error !== expect_error)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %b, expected %b", write_data, address,
                     error, expect_error));
    if (waits != 0 && !apb_waits_allowed)
      fail($sformatf("APB write to 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data,
                          input bit expect_error = 1'b0, input bit aligned = 1'b0);
    logic error;
    int waits;
    apb_access(1'b0, address, 32'h0, read_data, error, waits, aligned);
    if (error !== expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    if (waits != 0 && !apb_waits_allowed)
      fail($sformatf("APB read of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected_value,
                           input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected_value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value,
                     expected_value));
  endtask

  task automatic program_config(input logic [122:0] config_value);
    apb_write(ADDR_PIC_SIZE, config_pic_size(config_value));
    apb_write(ADDR_LAMBDA, config_lambda(config_value));
    apb_write(ADDR_DISCOUNT, config_discount(config_value));
    apb_write(ADDR_FILTER0, config_filter(config_value, 0));
    apb_write(ADDR_FILTER1, config_filter(config_value, 1));
    apb_write(ADDR_FILTER2, config_filter(config_value, 2));
  endtask

  task automatic check_config_registers(input logic [122:0] config_value, input string what);
    apb_check(ADDR_PIC_SIZE, config_pic_size(config_value), what);
    apb_check(ADDR_LAMBDA, config_lambda(config_value), what);
    apb_check(ADDR_DISCOUNT, config_discount(config_value), what);
    apb_check(ADDR_FILTER0, config_filter(config_value, 0), what);
    apb_check(ADDR_FILTER1, config_filter(config_value, 1), what);
    apb_check(ADDR_FILTER2, config_filter(config_value, 2), what);
  endtask

  // Polls STATUS until BUSY is clear and CONFIGURED set; returns the pclk cycles taken.
  task automatic wait_configured(input string what, output int taken);
    logic [31:0] status;
    longint start;
    int polls;
    start = pcycle;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while ((status[0] !== 1'b0 || status[1] !== 1'b1) && polls < POLL_LIMIT);
    if (status[0] !== 1'b0 || status[1] !== 1'b1)
      fail($sformatf("%s: STATUS stays 0x%08h (BUSY not clear or not CONFIGURED)", what, status));
    taken = int'(pcycle - start);
  endtask

  task automatic commit_config(input string what);
    int taken;
    apb_write(ADDR_CTRL, 32'h1);
    wait_configured(what, taken);
  endtask

  // source stream
  bit stream_abort = 1'b0;
  int stream_next = 0;
  bit sof_accepted [0:MAX_PICTURES-1];
  bit config_ready [0:MAX_PICTURES-1];

  task automatic stream_beats(input int first, input int count, input int gap_percent,
                              input int picture);
    int index;
    bit offered;
    index = first;
    offered = 1'b0;
    align_clk();
    while (index < first + count && !stream_abort) begin
      if (!offered && (gap_percent == 0 || random_below(100) >= gap_percent)) begin
        src_valid <= 1'b1;
        src_sof <= beat_mem[index][128];
        src_data <= beat_mem[index][127:0];
        offered = 1'b1;
      end
      @(posedge clk);
      if (offered && src_ready === 1'b1) begin
        if (index == first && picture >= 0) sof_accepted[picture] = 1'b1;
        index++;
        offered = 1'b0;
        src_valid <= 1'b0;
        src_sof <= 1'b0;
      end
    end
    src_valid <= 1'b0;
    src_sof <= 1'b0;
    stream_next = index;
  endtask

  // rec_ready
  int ready_mode = READY_ALWAYS;
  int ready_percent = 60;
  int ready_hold = 0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rec_ready <= 1'b1;
      READY_RANDOM: begin
        if (ready_hold > 0) begin
          ready_hold <= ready_hold - 1;
        end else begin
          ready_random_state = shuffle(ready_random_state);
          if (ready_random_state % 100 < 2) begin
            rec_ready <= 1'b0;
            ready_hold <= 200 + (ready_random_state >> 8) % 3000;
          end else begin
            rec_ready <= (ready_random_state >> 8) % 100 < ready_percent;
          end
        end
      end
      default: ;
    endcase
  end

  // record collection and check
  logic [255:0] expected [0:MAX_RECORDS-1];
  int expected_count = 0;
  int received = 0;
  int record_beat = 0;
  logic [255:0] record_bits = '0;
  longint record_cycle [0:MAX_RECORDS-1];
  int reset_age = 0;
  bit bench_live = 1'b0;
  bit extra_allowed = 1'b0;
  bit stall_valid = 1'b0;
  logic stall_last = 1'b0;
  logic [63:0] stall_data = '0;

  task automatic expect_clear();
    expected_count = 0;
    received = 0;
    record_beat = 0;
  endtask

  task automatic expect_records(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      expected[expected_count] = record_mem[first + i];
      expected_count++;
    end
  endtask

  function automatic void compare_record(input int index, input logic [255:0] got,
                                         input logic [255:0] want);
    string fields;
    if (got === want) return;
    fields = "";
    for (int i = 0; i < 8; i++) begin
      if (got[27*i +: 20] !== want[27*i +: 20])
        fields = {fields, $sformatf(" cost%0d %0d/%0d", i, got[27*i +: 20], want[27*i +: 20])};
      if (got[27*i+20 +: 7] !== want[27*i+20 +: 7])
        fields = {fields, $sformatf(" mode%0d %0d/%0d", i, got[27*i+20 +: 7], want[27*i+20 +: 7])};
    end
    for (int i = 0; i < 3; i++)
      if (got[216+7*i +: 7] !== want[216+7*i +: 7])
        fields = {fields, $sformatf(" dir%0d %0d/%0d", i, got[216+7*i +: 7], want[216+7*i +: 7])};
    if (got[245:237] !== want[245:237])
      fields = {fields, $sformatf(" bx %0d/%0d", got[245:237], want[245:237])};
    if (got[254:246] !== want[254:246])
      fields = {fields, $sformatf(" by %0d/%0d", got[254:246], want[254:246])};
    if (got[255] !== want[255])
      fields = {fields, $sformatf(" last %b/%b", got[255], want[255])};
    fail($sformatf("record %0d of block (%0d, %0d) differs, got/expected:%s", index,
                   want[245:237], want[254:246], fields));
  endfunction

  always @(posedge clk) begin
    if (pin_rst_n !== 1'b1) reset_age = 0;
    else if (reset_age < 1000) reset_age = reset_age + 1;

    // a stalled beat must hold, except across a core reset
    if (bench_live && stall_valid && reset_age >= 4) begin
      if (rec_valid !== 1'b1 || rec_data !== stall_data || rec_last !== stall_last)
        fail("rec_valid, rec_data or rec_last changed while rec_ready was low");
    end
    stall_valid = rec_valid === 1'b1 && pin_rec_ready === 1'b0;
    stall_data = rec_data;
    stall_last = rec_last;

    if (bench_live && reset_age >= 3 && rec_valid === 1'b1 && pin_rec_ready === 1'b1) begin
      if ($isunknown(rec_data) || $isunknown(rec_last))
        fail("record beat with unknown rec_data or rec_last");
      record_bits[64*record_beat +: 64] = rec_data;
      if (rec_last !== (record_beat == 3)) begin
        fail($sformatf("rec_last is %b on beat %0d of record %0d", rec_last, record_beat, received));
        record_beat = rec_last === 1'b1 ? 3 : record_beat;
      end
      if (record_beat == 3) begin
        if (received >= expected_count && !extra_allowed) begin
          fail($sformatf("extra record for block (%0d, %0d) after %0d expected records",
                         record_bits[245:237], record_bits[254:246], expected_count));
        end else if (received < expected_count) begin
          compare_record(received, record_bits, expected[received]);
          record_cycle[received] = cycle;
        end
        received++;
        record_beat = 0;
      end else begin
        record_beat++;
      end
    end
    if (reset_age < 3) record_beat = 0;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR [%s] watchdog: no end after %0d clk cycles (%0d records of %0d)",
               test_name, watchdog_cycles, received, expected_count);
      $display("BENCH FAIL: watchdog");
      $fatal(1, "bench failed");
    end
  end

  task automatic wait_records(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (received < count && cycle - start < limit) @(posedge clk);
    if (received < count)
      fail($sformatf("%s: %0d of %0d records after %0d cycles (missing records)", what, received,
                     count, limit));
  endtask

  // idle time in which the collector flags any record beyond the expected ones
  task automatic wait_quiet(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // motion search bus
  logic [543:0] bus_history [0:7];
  int bus_pointer = 0;
  int bus_filled = 0;
  bit bus_measure = 1'b0;
  int bus_samples = 0;
  int bus_data_matches [1:6];
  int bus_side_matches [1:6];
  int side_zero_run = 0;
  int side_zero_longest = 0;
  int bus_word = 0;

  initial begin
    for (int d = 1; d <= 6; d++) begin
      bus_data_matches[d] = 0;
      bus_side_matches[d] = 0;
    end
  end

  always @(posedge clk) begin
    logic [543:0] now_in;
    logic [543:0] delayed;
    now_in = {pin_bus_in_side, pin_bus_in_data};

    if (bench_live && bus_filled >= 2) begin
      delayed = bus_history[(bus_pointer + 6) % 8];
      if (bus_out_data !== delayed[511:0])
        fail("bus_out_data is not bus_in_data of two cycles before");
      if (reset_age < 8) begin
        // the sideband may clear around a core reset
        if (bus_out_side !== delayed[543:512] && bus_out_side !== 32'd0)
          fail("bus_out_side is neither zero nor bus_in_side of two cycles before around a core reset");
        if (bus_out_side === 32'd0 && delayed[543:512] !== 32'd0) side_zero_run++;
        else side_zero_run = 0;
        if (side_zero_run > side_zero_longest) side_zero_longest = side_zero_run;
      end else if (bus_out_side !== delayed[543:512]) begin
        fail("bus_out_side is not bus_in_side of two cycles before");
      end
    end

    if (bus_measure) begin
      bus_samples++;
      for (int d = 1; d <= 6; d++) begin
        delayed = bus_history[(bus_pointer + 8 - d) % 8];
        if (bus_out_data === delayed[511:0]) bus_data_matches[d]++;
        if (bus_out_side === delayed[543:512]) bus_side_matches[d]++;
      end
    end

    bus_history[bus_pointer] = now_in;
    bus_pointer = (bus_pointer + 1) % 8;
    if (bus_filled < 8) bus_filled++;

    // four of the sixteen data words and the sideband change every cycle
    for (int w = 0; w < 4; w++) begin
      bus_random_state = shuffle(bus_random_state);
      bus_in_data[32*((bus_word + w) % 16) +: 32] <= bus_random_state;
    end
    bus_random_state = shuffle(bus_random_state);
    bus_in_side <= bus_random_state;
    bus_word = (bus_word + 4) % 16;
  end

  // Costs reaching the ranker, one a cycle at most. Counting them reaches inside the design,
  // which the sign-off bench must not do because it also runs on netlists, so the count is
  // compiled only with RANKER_PROBE.
  longint ranker_costs = 0;
  longint ranker_back_to_back = 0;
  int ranker_run = 0;
  int ranker_run_longest = 0;

`ifdef RANKER_PROBE
  always @(posedge clk) begin
    if ((|dut.u_mode_ranker.lane_satd_valid) === 1'b1) begin
      ranker_costs++;
      if (ranker_run > 0) ranker_back_to_back++;
      ranker_run++;
      if (ranker_run > ranker_run_longest) ranker_run_longest = ranker_run;
    end else begin
      ranker_run = 0;
    end
  end
`endif

  task automatic check_ranker_rate();
    int least;
    if (!$value$plusargs("ranker_least=%d", least)) least = 1;
`ifdef RANKER_PROBE
    $display("ranker: %0d costs, %0d in the cycle after another, longest run %0d cycles",
             ranker_costs, ranker_back_to_back, ranker_run_longest);
    $display("FIGURE ranker_back_to_back_cycles %0d", ranker_back_to_back);
    $display("FIGURE ranker_longest_run_cycles %0d", ranker_run_longest);
    if (ranker_back_to_back < least) begin
      errors++;
      $error("costs reached the ranker in consecutive cycles %0d times, expected at least %0d",
             ranker_back_to_back, least);
    end
`else
    $display("ranker input rate not measured: the bench was built without RANKER_PROBE");
`endif
  endtask

  // outputs must be known from the first reset on
  bit clk_outputs_checked = 1'b0;
  bit pclk_outputs_checked = 1'b0;

  always @(posedge clk) begin
    if (clk_outputs_checked && $isunknown({src_ready, rec_valid, rec_last}))
      fail($sformatf("unknown control output: src_ready %b rec_valid %b rec_last %b", src_ready,
                     rec_valid, rec_last));
  end

  always @(posedge pclk) begin
    if (pclk_outputs_checked && $isunknown({pready, pslverr}))
      fail($sformatf("unknown control output: pready %b pslverr %b", pready, pslverr));
  end

  // resets
  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic check_core_reset_outputs(input string what);
    if (rec_valid !== 1'b0) fail($sformatf("%s: rec_valid %b at the end of a core reset", what, rec_valid));
    if (src_ready !== 1'b0) fail($sformatf("%s: src_ready %b at the end of a core reset", what, src_ready));
  endtask

  // Applies rst_n for its minimum length and checks the outputs in its last cycle.
  task automatic core_reset_checked(input string what);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    check_core_reset_outputs(what);
    rst_n <= 1'b1;
    repeat (2) begin
      @(posedge clk);
      if (src_ready !== 1'b0) fail($sformatf("%s: src_ready high within two cycles after the core reset", what));
    end
  endtask

  task automatic apb_reset_checked(input string what);
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    if (pready !== 1'b0) fail($sformatf("%s: pready %b during the APB reset", what, pready));
    presetn <= 1'b1;
  endtask

  // Both resets from time 0 at their minimum lengths.
  task automatic initial_reset();
    apb_waits_allowed = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        clk_outputs_checked = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
        pclk_outputs_checked = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    bench_live = 1'b1;
    begin
      int taken;
      wait_configured("after the first reset", taken);
    end
    apb_waits_allowed = 1'b0;
  endtask

  // Pictures of the loaded case, each configured after the previous one's src_sof beat.
  int picture_gaps = 0;

  task automatic run_pictures(input int gap_percent, input bit drain_each, input int limit);
    for (int p = 0; p < MAX_PICTURES; p++) begin
      sof_accepted[p] = 1'b0;
      config_ready[p] = 1'b0;
    end
    program_config(picture_config(0));
    commit_config("configuration of picture 0");
    config_ready[0] = 1'b1;
    fork
      begin
        for (int p = 0; p < picture_count; p++) begin
          longint waited;
          waited = 0;
          while (!config_ready[p]) begin
            @(posedge clk);
            waited++;
          end
          if (waited > 0) begin
            picture_gaps++;
            $display("note: picture %0d waited %0d cycles for its configuration after picture %0d",
                     p, waited, p - 1);
          end
          stream_beats(picture_beat_first[p], picture_beats_mem[p], gap_percent, p);
          if (drain_each)
            wait_records(picture_record_first[p] + picture_records_mem[p], limit,
                         $sformatf("picture %0d alone", p));
        end
      end
      begin
        for (int p = 1; p < picture_count; p++) begin
          while (!sof_accepted[p-1]) @(posedge pclk);
          program_config(picture_config(p));
          commit_config($sformatf("configuration of picture %0d", p));
          config_ready[p] = 1'b1;
        end
      end
    join
  endtask

  task automatic check_pictures_count(input int count, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[31:16] !== count[15:0] && polls < 20);
    if (status[31:16] !== count[15:0])
      fail($sformatf("%s: STATUS.PICTURES reads %0d, expected %0d", what, status[31:16], count));
  endtask

  // whole case with every record checked
  task automatic run_case(input string name, input int gap_percent, input bit drain_each);
    int limit;
    logic [31:0] status;
    load_case(name);
    limit = record_total * 400 + 20000;
    expect_clear();
    expect_records(0, record_total);
    run_pictures(gap_percent, drain_each, limit);
    wait_records(record_total, limit, $sformatf("case %s", name));

    // STATUS may lag the record stream by STATUS_AGE pclk cycles, no more
    repeat (STATUS_AGE) @(posedge pclk);
    apb_read(ADDR_STATUS, status);
    if (status[31:16] !== 16'(picture_count))
      fail($sformatf("case %s: STATUS.PICTURES reads %0d %0d pclk cycles after the last record, expected %0d",
                     name, status[31:16], STATUS_AGE, picture_count));
    wait_quiet(2000);
    check_pictures_count(picture_count, $sformatf("case %s", name));
  endtask

  // steady-state throughput from the record times
  function automatic real cycles_per_block(input int first, input int last);
    return real'(record_cycle[last] - record_cycle[first]) / real'(last - first);
  endfunction

  task automatic test_workload();
    real picture_rate;
    real overall_rate;
    int boundary;
    watchdog_cycles = 300000;
    ready_mode = READY_ALWAYS;
    fork
      begin
        repeat (20) @(posedge clk);
        bus_measure = 1'b1;
        repeat (400) @(posedge clk);
        bus_measure = 1'b0;
      end
      run_case("workload", 0, 1'b0);
    join
    if (picture_gaps != 0) fail("the workload stream had a gap between pictures");

    // throughput
    boundary = picture_records_mem[0];
    if (received < record_total || boundary < 64) begin
      fail("too few records to measure the throughput");
    end else begin
      picture_rate = cycles_per_block(32, boundary - 1);
      overall_rate = cycles_per_block(32, record_total - 1);
      $display("cycles per block: %0.2f within picture 0, %0.2f from record 32 to the last", picture_rate,
               overall_rate);
      $display("FIGURE cycles_per_block %0.2f", picture_rate > overall_rate ? picture_rate : overall_rate);
    end

    check_ranker_rate();

    // bus latency
    begin
      int data_latency;
      int side_latency;
      data_latency = 0;
      side_latency = 0;
      for (int d = 1; d <= 6; d++) begin
        if (bus_data_matches[d] == bus_samples) data_latency = data_latency == 0 ? d : -1;
        if (bus_side_matches[d] == bus_samples) side_latency = side_latency == 0 ? d : -1;
      end
      if (bus_samples < 100 || data_latency <= 0 || data_latency != side_latency)
        fail($sformatf("bus latency unclear: data %0d, sideband %0d cycles over %0d samples",
                       data_latency, side_latency, bus_samples));
      else
        $display("FIGURE bus_latency_cycles %0d", data_latency);
      if (data_latency != 2 || side_latency != 2)
        fail($sformatf("bus latency is %0d (data) and %0d (sideband) cycles, not 2", data_latency,
                       side_latency));
    end
  endtask

  task automatic test_case(input string name);
    watchdog_cycles = name == "wide" ? 700000 : 400000;
    ready_mode = READY_ALWAYS;
    run_case(name, 0, name == "single");
    if (record_total > 2 * TILE_BLOCKS && received == record_total)
      $display("%s: %0.2f cycles per block from record 32 to the last", name,
               cycles_per_block(32, record_total - 1));
  endtask

  // One picture at the use case's width, 60 tiles a row, from a case that is generated at run
  // time into the folder that +cases= names.
  localparam real CYCLES_PER_BLOCK_LIMIT = 88.0;

  task automatic test_sustained();
    int row_blocks;
    real first_row_rate;
    real second_row_rate;
    real overall_rate;
    real worst_rate;
    watchdog_cycles = 900000;
    ready_mode = READY_ALWAYS;
    run_case("sustained", 0, 1'b0);

    row_blocks = 60 * TILE_BLOCKS;
    if (picture_count != 1 || record_total != 2 * row_blocks || received < record_total) begin
      fail("the sustained case is not one picture of two full tile rows 60 tiles wide");
    end else begin
      first_row_rate = cycles_per_block(32, row_blocks - 1);
      second_row_rate = cycles_per_block(row_blocks, record_total - 1);
      overall_rate = cycles_per_block(32, record_total - 1);
      $display("cycles per block: %0.2f in tile row 0, %0.2f in tile row 1, %0.2f from record 32 to the last",
               first_row_rate, second_row_rate, overall_rate);
      worst_rate = first_row_rate > second_row_rate ? first_row_rate : second_row_rate;
      if (overall_rate > worst_rate) worst_rate = overall_rate;
      $display("FIGURE sustained_cycles_per_block %0.2f", worst_rate);
      if (worst_rate > CYCLES_PER_BLOCK_LIMIT)
        fail($sformatf("%0.2f cycles per block at 3840 samples wide, over the limit of %0.1f", worst_rate,
                       CYCLES_PER_BLOCK_LIMIT));
    end
    check_ranker_rate();
  endtask

  // One-tile pictures back to back at random spacing. A picture one block wide and three
  // tall keeps the lanes busy about as long as its tile takes to arrive, so each tile starts
  // at a different point of the previous picture's evaluation.
  task automatic test_spacing(input int pictures_before);
    load_case("column");
    program_config(picture_config(0));
    commit_config("configuration of the one-tile pictures");
    expect_clear();
    for (int p = 0; p < SPACING_PICTURES; p++) expect_records(0, record_total);
    for (int p = 0; p < SPACING_PICTURES; p++) begin
      repeat (random_below(SPACING_GAP)) @(posedge clk);
      stream_beats(0, beat_total, 0, -1);
    end
    wait_records(expected_count, 20000, "one-tile pictures at random spacing");
    wait_quiet(500);
    check_pictures_count(pictures_before + SPACING_PICTURES, "after the one-tile pictures");
  endtask

  // Records pile up behind rec_ready, then drain in a burst from the record buffer.
  task automatic test_backpressure();
    string name;
    int limit;
    int records_before;
    int burst;
    int stall;
    watchdog_cycles = 1500000;
    if (!$value$plusargs("case=%s", name)) name = "b2b";
    load_case(name);
    limit = record_total * 1200 + 40000;
    expect_clear();
    expect_records(0, record_total);
    ready_mode = READY_MANUAL;
    rec_ready <= 1'b0;
    stall = TILE_BLOCKS * 88 * 3 / 2 + 4000;
    fork
      run_pictures(30, 1'b0, limit);
      begin
        int src_low;
        int src_low_longest;
        src_low = 0;
        src_low_longest = 0;
        repeat (stall) begin
          @(posedge clk);
          if (pin_src_valid === 1'b1 && src_ready === 1'b0) src_low++;
          else src_low = 0;
          if (src_low > src_low_longest) src_low_longest = src_low;
        end
        records_before = received;
        rec_ready <= 1'b1;
        repeat (1024) @(posedge clk);
        burst = received - records_before;
        $display("backpressure: %0d records in 1024 cycles after a stall of %0d cycles, src_ready held low for up to %0d cycles",
                 burst, stall, src_low_longest);
        if (records_before != 0) fail("records passed while rec_ready was low");
        if (burst < (record_total < 64 ? record_total : 64))
          fail($sformatf("only %0d records left the record buffer in 1024 cycles after the stall",
                         burst));
        ready_mode = READY_RANDOM;
      end
    join
    wait_records(record_total, limit, $sformatf("case %s under backpressure", name));
    ready_mode = READY_ALWAYS;
    wait_quiet(2000);
    check_pictures_count(picture_count, $sformatf("case %s under backpressure", name));
  endtask

  // rst_n in mid-traffic, then while idle and gated
  task automatic test_reset_core();
    string name;
    logic [122:0] traffic_config;
    logic [122:0] small_config;
    int small_beats;
    int small_records;
    int resume;
    int limit;
    logic [31:0] status;
    int polls;
    watchdog_cycles = 400000;
    ready_mode = READY_MANUAL;
    rec_ready <= 1'b1;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    load_case(name);
    traffic_config = picture_config(0);
    program_config(traffic_config);
    commit_config("configuration before the traffic");
    expect_clear();
    expect_records(0, picture_records_mem[0]);
    stream_abort = 1'b0;

    // reset inside a record, with rec_ready low so the partial record stays visible
    fork
      stream_beats(picture_beat_first[0], picture_beats_mem[0], 0, 0);
      begin
        while (!(received >= 3 && record_beat == 2 && rec_valid === 1'b1)) begin
          @(posedge clk);
          if (cycle > 200000) break;
        end
        rec_ready <= 1'b0;
        stream_abort = 1'b1;
        side_zero_longest = 0;
        rst_n <= 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        check_core_reset_outputs("reset in mid-traffic");
      end
    join
    if (received < 3) fail("no traffic before the core reset");
    resume = stream_next;
    if (beat_mem[resume][128] === 1'b1) resume++;
    stream_abort = 1'b0;
    expect_clear();
    rec_ready <= 1'b1;

    // first cycle after the reset: a source beat and an APB read
    rst_n <= 1'b1;
    fork
      stream_beats(resume, 300, 0, -1);
      begin
        repeat (2) begin
          @(posedge clk);
          if (src_ready !== 1'b0) fail("src_ready high within two cycles after the core reset");
        end
      end
      begin
        logic [31:0] value;
        apb_read(ADDR_LAMBDA, value);
        if (value !== config_lambda(traffic_config))
          fail($sformatf("LAMBDA reads 0x%08h after the core reset, expected 0x%08h", value,
                         config_lambda(traffic_config)));
      end
    join
    if (stream_next != resume + 300) fail("beats without src_ready after the core reset");
    if (side_zero_longest < 2)
      fail($sformatf("bus_out_side read zero for %0d cycles around the core reset, expected at least 2",
                     side_zero_longest));
    check_config_registers(traffic_config, "registers after the core reset");
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] !== 1'b1 && polls < 20);
    if (status[1] !== 1'b1) fail($sformatf("STATUS 0x%08h: not CONFIGURED after the core reset", status));
    if (status[2] !== 1'b1) fail($sformatf("STATUS 0x%08h: SOF_ERROR not set by discarded beats", status));
    wait_quiet(2000);

    // small picture afterwards
    load_case("reset");
    small_config = picture_config(0);
    small_beats = picture_beats_mem[0];
    small_records = picture_records_mem[0];
    limit = small_records * 400 + 20000;
    program_config(small_config);
    commit_config("configuration of the small picture");
    expect_clear();
    expect_records(0, small_records);
    stream_beats(0, small_beats, 0, 0);
    wait_records(small_records, limit, "small picture after the core reset");
    wait_quiet(500);

    // idle and gated, then again with the configuration it must ask for
    repeat (300) @(posedge clk);
    core_reset_checked("reset while idle");
    repeat (20) @(posedge pclk);
    apb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1 || status[2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after an idle core reset: expected CONFIGURED and no SOF_ERROR", status));
    check_config_registers(small_config, "registers after the idle core reset");
    wait_quiet(500);
    expect_clear();
    expect_records(0, small_records);
    stream_beats(0, small_beats, 0, 0);
    wait_records(small_records, limit, "small picture after the idle core reset");
    wait_quiet(500);
  endtask

  // presetn in mid-traffic, then while idle and gated
  task automatic test_reset_apb();
    string name;
    int limit;
    logic [31:0] status;
    logic [31:0] value;
    bit busy_seen;
    int polls;
    int taken;
    watchdog_cycles = 800000;
    ready_mode = READY_ALWAYS;
    if (!$value$plusargs("case=%s", name)) name = "b2b";
    load_case(name);
    limit = record_total * 400 + 20000;
    expect_clear();
    expect_records(0, record_total);
    fork
      run_pictures(0, 1'b0, limit);
      begin
        // every picture started, records still to come
        while (!sof_accepted[picture_count-1] || !config_ready[picture_count-1]) @(posedge pclk);
        while (received < 2) @(posedge pclk);
        if (received >= record_total - 4) fail("the APB reset comes too late to be in mid-traffic");
        apb_reset_checked("APB reset in mid-traffic");
        apb_waits_allowed = 1'b1;
        begin
          logic error;
          int waits;
          apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, waits, 1'b1);
          $display("first access after the APB reset: %0d wait states, STATUS 0x%08h", waits, status);
          if (waits < 1) fail("the first access after the APB reset did not wait");
          if (error !== 1'b0) fail("the first access after the APB reset gave pslverr");
        end
        apb_waits_allowed = 1'b0;
        busy_seen = status[0] === 1'b1;
        polls = 0;
        while (status[0] !== 1'b0 && polls < POLL_LIMIT) begin
          apb_read(ADDR_STATUS, status);
          busy_seen |= status[0] === 1'b1;
          polls++;
        end
        if (!busy_seen) fail("STATUS.BUSY never read set after the APB reset (no automatic commit seen)");
        if (status[0] !== 1'b0) fail("STATUS.BUSY stays set after the APB reset");
        check_config_registers(RESET_CONFIG, "registers after the APB reset");
        apb_check(ADDR_CTRL, 32'h0, "CTRL after the APB reset");
        apb_read(ADDR_ID, value);
        if (value[31:16] !== 16'h524d) fail($sformatf("ID reads 0x%08h after the APB reset", value));
      end
    join
    wait_records(record_total, limit, $sformatf("case %s across an APB reset", name));
    wait_quiet(2000);
    check_pictures_count(picture_count, $sformatf("case %s across an APB reset", name));

    // idle and gated: every register must take its reset value
    program_config(make_config(65'h1_dead_beef_0123_4567, 20'h5a5a5, 20'ha5a5a, 9'd17, 9'd33));
    repeat (20) @(posedge pclk);
    apb_reset_checked("APB reset while idle");
    apb_waits_allowed = 1'b1;
    repeat (3) @(posedge pclk);
    apb_read(ADDR_LAMBDA, value);
    apb_waits_allowed = 1'b0;
    check_config_registers(RESET_CONFIG, "registers after an idle APB reset");
    wait_configured("after an idle APB reset", taken);
  endtask

  // Reset in every cycle of a configuration transfer.
  localparam int SWEEP_RECORDS = 9;
  localparam int PLAIN_BASE = MAX_BEATS - TILE_BEATS;

  logic [128:0] plain_beats [0:TILE_BEATS-1];
  logic [255:0] plain_records [0:SWEEP_RECORDS-1];
  int plain_checked = 0;

  // A picture's first tile at the reset values of lambda, discount and filter gives the same
  // records as the first tile of a picture at the reset size, except that none is the last of
  // its picture. From a smaller picture only block (0, 0) qualifies, since it has no neighbours.
  task automatic find_plain_tile();
    string names [6] = '{"reset", "workload", "clamp", "edges", "b2b", "single"};
    for (int pass = 0; pass < 2; pass++) begin
      foreach (names[n]) begin
        if (plain_checked == 0 && case_exists(names[n])) begin
          load_case(names[n]);
          for (int p = 0; p < picture_count && plain_checked == 0; p++) begin
            logic [122:0] c;
            c = picture_config(p);
            if (c[122:18] == RESET_CONFIG[122:18] && (pass == 1 || (c[8:0] >= 7 && c[17:9] >= 7))) begin
              plain_checked = pass == 0 ? SWEEP_RECORDS : 1;
              for (int i = 0; i < TILE_BEATS; i++) plain_beats[i] = beat_mem[picture_beat_first[p] + i];
              for (int i = 0; i < plain_checked; i++) begin
                plain_records[i] = record_mem[picture_record_first[p] + i];
                plain_records[i][255] = 1'b0;
              end
              $display("reset values checked with %0d records of picture %0d of case %s", plain_checked,
                       p, names[n]);
            end
          end
        end
      end
    end
  endtask

  // Sends a tile at the start of a picture and checks its first records, then ends the
  // picture with rst_n.
  task automatic send_checked_tile(input int first, input int checked, input string what);
    int taken;
    extra_allowed = 1'b1;
    stream_beats(first, TILE_BEATS, 0, -1);
    wait_records(checked, checked * 400 + 10000, what);
    core_reset(CORE_RESET_CYCLES);
    repeat (4) @(posedge clk);
    extra_allowed = 1'b0;
    wait_configured({what, ", then rst_n"}, taken);
  endtask

  task automatic send_plain_tile(input string what);
    expect_clear();
    for (int i = 0; i < plain_checked; i++) expected[i] = plain_records[i];
    expected_count = plain_checked;
    for (int i = 0; i < TILE_BEATS; i++) beat_mem[PLAIN_BASE + i] = plain_beats[i];
    send_checked_tile(PLAIN_BASE, plain_checked, what);
  endtask

  task automatic test_reset_sweep();
    logic [122:0] small_config;
    logic [122:0] other_config;
    logic [122:0] third_config;
    int small_checked;
    int transfer;
    int core_span;
    int apb_span;
    watchdog_cycles = 2000000;
    ready_mode = READY_ALWAYS;

    find_plain_tile();
    if (plain_checked == 0) begin
      fail("no case has a picture with the reset values of lambda, discount and filter, so the outcome of an APB reset cannot be checked");
      finish_bench();
    end
    load_case("reset");
    if (beat_total > PLAIN_BASE || picture_beats_mem[0] < TILE_BEATS) begin
      fail("the reset case does not suit the sweep");
      finish_bench();
    end
    small_config = picture_config(0);
    small_checked = picture_records_mem[0] < SWEEP_RECORDS ? picture_records_mem[0] : SWEEP_RECORDS;
    other_config = make_config(~small_config[122:58], small_config[57:38] + 20'd333,
                               small_config[37:18] + 20'd777, small_config[17:9],
                               small_config[8:0] ^ 9'd1);
    third_config = make_config(small_config[122:58] ^ 65'h0_5555_5555_5555_5555,
                               small_config[57:38] + 20'd4444, small_config[37:18] + 20'd2222,
                               small_config[17:9] ^ 9'd2, small_config[8:0] ^ 9'd2);

    // length of one transfer
    program_config(other_config);
    apb_write(ADDR_CTRL, 32'h1);
    wait_configured("transfer length", transfer);
    apb_span = transfer + 3;
    core_span = transfer * 10 + 10;
    $display("reset sweep: a transfer takes %0d pclk cycles; rst_n swept over %0d clk cycles, presetn over %0d pclk cycles",
             transfer, core_span + 1, apb_span + 1);

    // rst_n alone: the core must get the snapshot committed last
    for (int k = 0; k <= core_span; k++) begin
      string what;
      int taken;
      what = $sformatf("rst_n %0d clk cycles after a commit", k);
      program_config(other_config);
      commit_config("other configuration");
      program_config(small_config);
      apb_write(ADDR_CTRL, 32'h1);
      align_clk();
      repeat (k) @(posedge clk);
      rst_n <= 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      rst_n <= 1'b1;
      wait_configured(what, taken);
      expect_clear();
      expect_records(0, small_checked);
      send_checked_tile(0, small_checked, what);
    end

    // presetn alone, then both: the core must get the reset values
    for (int both = 0; both < 2; both++) begin
      for (int k = 0; k <= apb_span; k++) begin
        string what;
        int taken;
        if (both != 0) what = $sformatf("both resets %0d pclk cycles after a commit", k);
        else what = $sformatf("presetn %0d pclk cycles after a commit", k);
        program_config(other_config);
        commit_config("other configuration");
        program_config(third_config);
        apb_write(ADDR_CTRL, 32'h1);
        repeat (k) @(posedge pclk);
        presetn <= 1'b0;
        if (both != 0) begin
          fork
            begin
              align_clk();
              rst_n <= 1'b0;
              repeat (CORE_RESET_CYCLES) @(posedge clk);
              rst_n <= 1'b1;
            end
          join_none
        end
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
        apb_waits_allowed = 1'b1;
        wait_configured(what, taken);
        apb_waits_allowed = 1'b0;
        check_config_registers(RESET_CONFIG, what);
        send_plain_tile(what);
      end
    end
  endtask

  // registers, errors and commits that meet
  task automatic test_apb();
    logic [31:0] value;
    logic [122:0] small_config;
    logic [122:0] other_config;
    int small_beats;
    int small_records;
    logic [11:0] holes [8] = '{12'h024, 12'h028, 12'h03c, 12'h100, 12'h40c, 12'h810, 12'hffc, 12'h7fc};
    int limit;
    int taken;
    watchdog_cycles = 600000;
    ready_mode = READY_ALWAYS;

    // reset values
    apb_read(ADDR_ID, value);
    if (value[31:16] !== 16'h524d || value[3:0] < 3 || value[3:0] > 4 || (value & ~MASK_ID) !== 0)
      fail($sformatf("ID reads 0x%08h", value));
    else
      $display("ID 0x%08h, %0d lanes", value, value[3:0]);
    apb_check(ADDR_CTRL, 32'h0, "CTRL reset value");
    apb_check(ADDR_STATUS, 32'h2, "STATUS after reset");
    check_config_registers(RESET_CONFIG, "reset values");

    // every writable bit, and reserved bits read zero
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic [31:0] data;
      data = pattern == 0 ? 32'hffff_ffff : pattern == 1 ? 32'ha5a5_5a5a : pattern == 2 ? 32'h5a5a_a5a5 : 32'h0;
      apb_write(ADDR_PIC_SIZE, data);
      apb_write(ADDR_LAMBDA, data);
      apb_write(ADDR_DISCOUNT, data);
      apb_write(ADDR_FILTER0, data);
      apb_write(ADDR_FILTER1, ~data);
      apb_write(ADDR_FILTER2, data);
      apb_check(ADDR_PIC_SIZE, data & MASK_PIC_SIZE, "PIC_SIZE pattern");
      apb_check(ADDR_LAMBDA, data & MASK_VALUE, "LAMBDA pattern");
      apb_check(ADDR_DISCOUNT, data & MASK_VALUE, "DISCOUNT pattern");
      apb_check(ADDR_FILTER0, data, "FILTER0 pattern");
      apb_check(ADDR_FILTER1, ~data, "FILTER1 pattern");
      apb_check(ADDR_FILTER2, data & MASK_FILTER2, "FILTER2 pattern");
    end

    // paddr[1:0] is ignored
    apb_write(ADDR_LAMBDA | 12'h3, 32'h0001_2345);
    apb_check(ADDR_LAMBDA | 12'h1, 32'h0001_2345, "LAMBDA at an unaligned address");
    apb_write(ADDR_DISCOUNT | 12'h2, 32'h000a_bcde);
    apb_check(ADDR_DISCOUNT, 32'h000a_bcde, "DISCOUNT written at an unaligned address");

    // unmapped addresses and read-only registers
    program_config(make_config(65'h0_1234_5678_9abc_def0, 20'h13579, 20'h2468a, 9'd100, 9'd200));
    foreach (holes[i]) begin
      apb_write(holes[i], 32'hffff_ffff, 1'b1);
      apb_read(holes[i], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("unmapped address 0x%03h reads 0x%08h", holes[i], value));
    end
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hffff_ffff, 1'b1);
    apb_read(ADDR_ID, value);
    if (value[31:16] !== 16'h524d) fail($sformatf("ID reads 0x%08h after a write", value));
    apb_check(ADDR_STATUS, 32'h2, "STATUS after writes to read-only registers");
    apb_write(ADDR_CTRL, 32'hffff_fffe);
    apb_check(ADDR_STATUS, 32'h2, "STATUS after CTRL written without COMMIT");
    apb_check(ADDR_CTRL, 32'h0, "CTRL reads zero");
    check_config_registers(make_config(65'h0_1234_5678_9abc_def0, 20'h13579, 20'h2468a, 9'd100, 9'd200),
                           "registers after unmapped and read-only writes");

    // a commit during a commit, back to back on the bus
    load_case("reset");
    small_config = picture_config(0);
    small_beats = picture_beats_mem[0];
    small_records = picture_records_mem[0];
    limit = small_records * 400 + 10000;
    other_config = make_config(~small_config[122:58], small_config[57:38] + 20'd1111,
                               small_config[37:18] + 20'd555, small_config[17:9], small_config[8:0]);
    program_config(other_config);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_LAMBDA, config_lambda(small_config), 1'b0, 1'b1);
    apb_write(ADDR_CTRL, 32'h1, 1'b0, 1'b1);
    apb_read(ADDR_STATUS, value, 1'b0, 1'b1);
    if (value[0] !== 1'b1) fail("STATUS.BUSY clear right after a commit during a commit");
    apb_write(ADDR_DISCOUNT, config_discount(small_config), 1'b0, 1'b1);
    apb_write(ADDR_FILTER0, config_filter(small_config, 0), 1'b0, 1'b1);
    apb_write(ADDR_FILTER1, config_filter(small_config, 1), 1'b0, 1'b1);
    apb_write(ADDR_FILTER2, config_filter(small_config, 2), 1'b0, 1'b1);
    apb_write(ADDR_CTRL, 32'h1, 1'b0, 1'b1);
    wait_configured("commits during a commit", taken);
    expect_clear();
    expect_records(0, small_records);
    stream_beats(0, small_beats, 0, 0);
    wait_records(small_records, limit, "picture after commits during a commit");
    wait_quiet(200);
    check_pictures_count(1, "after one picture");

    // register writes without a commit reach no picture
    program_config(other_config);
    expect_clear();
    expect_records(0, small_records);
    stream_beats(0, small_beats, 0, 0);
    wait_records(small_records, limit, "picture after writes without a commit");
    wait_quiet(200);
    check_pictures_count(2, "after two pictures");

    // commits during a core reset wait for it and the last one wins
    program_config(other_config);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge pclk);
    apb_write(ADDR_CTRL, 32'h1);
    check_config_registers(other_config, "registers during a core reset");
    program_config(small_config);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'h1);
    repeat (4) @(posedge pclk);
    apb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0)
      fail($sformatf("STATUS 0x%08h during a core reset with commits waiting: expected BUSY, not CONFIGURED", value));
    @(posedge clk);
    rst_n <= 1'b1;
    wait_configured("commits during a core reset", taken);
    expect_clear();
    expect_records(0, small_records);
    stream_beats(0, small_beats, 0, 0);
    wait_records(small_records, limit, "picture after commits during a core reset");
    wait_quiet(200);
  endtask

  // run selection
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = seed == 0 ? 32'h1 : seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("cases=%s", case_root)) $display("cases from %s", case_root);
    for (int p = 0; p < MAX_PICTURES; p++) begin
      sof_accepted[p] = 1'b0;
      config_ready[p] = 1'b0;
    end
    #0;
    $display("run %s, clk period %0.3f ns", test_name, clk_period_ns);
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "b2b", "edges", "clamp", "wide": test_case(test_name);
      "sustained": test_sustained();
      "single": begin
        test_case(test_name);
        test_spacing(picture_count);
      end
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_sweep": test_reset_sweep();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
