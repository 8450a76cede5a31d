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

  // block schedule: one mode per lane in each round of four cycles
  localparam int MODES = 65;
  localparam int ROUND_CYCLES = 4;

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
  localparam logic [31:0] MASK_ID = 32'hffff_ff0f;

  // ID contents and the answer to a write to ID
  localparam logic [15:0] BLOCK_ID = 16'h524d;
  localparam logic [7:0] REVISION = 8'h40;
  localparam bit ID_WRITE_ERROR = 1'b0;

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

  // Lanes of the build, from the first read of ID. The block period follows from them, and the
  // measured rate of the workload and sustained runs must match it, so a lanes field that
  // differs from the build fails there.
  int lanes = 0;

  function automatic bit id_valid(input logic [31:0] value);
    return value[31:16] === BLOCK_ID && value[15:8] === REVISION && value[3:0] === 4'(lanes) &&
           (value & ~MASK_ID) === 32'h0;
  endfunction

  function automatic int block_cycles();
    return ROUND_CYCLES * ((MODES + lanes - 1) / lanes);
  endfunction

  // cycles from the start of a block's last mode to the start of the next block's first
  function automatic int block_spacing();
    return block_cycles() - ROUND_CYCLES * ((MODES - 1) / lanes) - (MODES - 1) % lanes;
  endfunction

  task automatic read_lanes();
    logic [31:0] value;
    apb_read(ADDR_ID, value);
    if ($isunknown(value[3:0]) || value[3:0] == 4'd0) begin
      fail($sformatf("ID reads 0x%08h, which gives no lane count", value));
      finish_bench();
    end
    lanes = value[3:0];
    if (!id_valid(value)) fail($sformatf("ID reads 0x%08h", value));
`ifdef RANKER_PROBE
    if (lanes != dut.LANES)
      fail($sformatf("ID gives %0d lanes, the design is built with %0d", lanes, dut.LANES));
`endif
    $display("ID 0x%08h: %0d lanes, %0d cycles per block", value, lanes, block_cycles());
  endtask

  // write to ID, read back unchanged
  task automatic id_write(input logic [31:0] write_data, input string what,
                          input logic [11:0] address = ADDR_ID);
    logic [31:0] value_before;
    logic [31:0] value_after;
    apb_read(ADDR_ID, value_before);
    write_checked(address, write_data, ID_WRITE_ERROR, what);
    apb_read(ADDR_ID, value_after);
    if (!id_valid(value_before) || value_after !== value_before)
      fail($sformatf("%s: ID reads 0x%08h before the write of 0x%08h and 0x%08h after", what, value_before,
                     write_data, value_after));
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
  longint sof_cycle [0:MAX_PICTURES-1];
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
        if (index == first && picture >= 0) begin
          sof_accepted[picture] = 1'b1;
          sof_cycle[picture] = cycle;
        end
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

  // Block schedule at the ranker, also compiled only with RANKER_PROBE. The cost of mode
  // m = LANES r + i reaches the ranker in cycle 4r + i of its block, one cost a cycle. The next
  // block's first cost reads the left winner in the rate stage, three stages ahead of the
  // insert, so it may get there no earlier than the last insert of the block before.
`ifdef RANKER_PROBE
  localparam int LEFT_WINNER_CYCLES = 3;
  localparam int SPACING_BINS = 16;

  longint block_costs_many = 0;
  longint block_count = 0;
  longint block_boundaries = 0;
  longint block_spacing_count [0:SPACING_BINS-1];
  int block_spacing_least = 1000000;
  int block_lead_least = 1000000;
  int block_span_most = 0;
  bit block_open = 1'b0;
  bit block_before = 1'b0;
  longint block_first_cycle = 0;
  longint block_last_cycle = 0;
  longint block_inserted = 0;
  longint block_rated = 0;
  longint block_insert_cycle = 0;

  initial block_spacing_count = '{default: 0};

  // Sampled on the falling edge, between the ranker's register updates.
  always @(negedge clk) begin
    int count;
    int lane;
    int offset;
    int expected_offset;
    int spacing;
    logic [6:0] mode;
    logic first;
    logic last;
    if (dut.u_mode_ranker.rst_n !== 1'b1) begin
      block_open = 1'b0;
      block_before = 1'b0;
      block_inserted = 0;
      block_rated = 0;
    end else begin
      if ($isunknown(dut.u_mode_ranker.lane_satd_valid))
        fail($sformatf("lane_satd_valid %b at the ranker", dut.u_mode_ranker.lane_satd_valid));
      count = 0;
      lane = 0;
      mode = '0;
      first = 1'b0;
      last = 1'b0;
      for (int i = 0; i < dut.LANES; i++) begin
        if (dut.u_mode_ranker.lane_satd_valid[i] === 1'b1) begin
          count++;
          lane = i;
          mode = dut.u_mode_ranker.lane_satd_mode[i];
          first = dut.u_mode_ranker.lane_satd_first[i];
          last = dut.u_mode_ranker.lane_satd_last[i];
        end
      end

      // one cost a cycle, each in its own cycle of the block
      if (count > 1) begin
        block_costs_many++;
        fail($sformatf("%0d costs reach the ranker in one cycle (lane_satd_valid %b)", count,
                       dut.u_mode_ranker.lane_satd_valid));
      end
      offset = int'(cycle - block_first_cycle);
      if (count > 0 && first === 1'b1) begin
        if (block_open)
          fail($sformatf("first cost of a block on lane %0d in cycle %0d of the block before", lane, offset));
        if (block_before) begin
          spacing = int'(cycle - block_last_cycle);
          block_boundaries++;
          block_spacing_count[spacing < SPACING_BINS ? spacing : SPACING_BINS - 1]++;
          if (spacing < block_spacing_least) block_spacing_least = spacing;
          if (spacing < LEFT_WINNER_CYCLES)
            fail($sformatf("first cost of a block %0d cycles after the last of the block before, at least %0d needed",
                           spacing, LEFT_WINNER_CYCLES));
        end
        block_open = 1'b1;
        block_first_cycle = cycle;
        offset = 0;
      end
      if (count > 0 && !block_open) begin
        fail($sformatf("cost of mode %0d on lane %0d outside a block", mode, lane));
      end else if (count > 0) begin
        expected_offset = ROUND_CYCLES * (int'(mode) / dut.LANES) + int'(mode) % dut.LANES;
        if (offset != expected_offset || lane != int'(mode) % dut.LANES || first !== (mode == 7'd0) ||
            last !== (mode == 7'(MODES - 1)))
          fail($sformatf("cost of mode %0d on lane %0d (first %b, last %b) in cycle %0d of its block, expected lane %0d in cycle %0d",
                         mode, lane, first, last, offset, int'(mode) % dut.LANES, expected_offset));
        if (last === 1'b1) begin
          block_open = 1'b0;
          block_before = 1'b1;
          block_last_cycle = cycle;
          block_count++;
          if (offset + 1 > block_span_most) block_span_most = offset + 1;
        end
      end else if (block_open && offset > ROUND_CYCLES * ((MODES - 1) / dut.LANES) + (MODES - 1) % dut.LANES) begin
        fail($sformatf("no last cost %0d cycles after the first of a block", offset));
        block_open = 1'b0;
      end else if (block_open && offset % ROUND_CYCLES < dut.LANES) begin
        fail($sformatf("no cost in cycle %0d of a block", offset));
      end

      // the left winner is read after the last insert of the block before
      if (dut.u_mode_ranker.insert_valid === 1'b1 && dut.u_mode_ranker.insert_last === 1'b1) begin
        block_inserted++;
        block_insert_cycle = cycle;
      end
      if (dut.u_mode_ranker.rate_valid === 1'b1 && dut.u_mode_ranker.rate_first === 1'b1) begin
        if (block_inserted != block_rated) begin
          fail($sformatf("first cost of block %0d in the rate stage before the last insert of the block before",
                         block_rated));
        end else if (block_rated > 0) begin
          if (int'(cycle - block_insert_cycle) < block_lead_least)
            block_lead_least = int'(cycle - block_insert_cycle);
        end
        block_rated = block_inserted + 1;
      end
    end
  end
`endif

  // Spacing between blocks and the left winner's margin. With +block_spacing=N the run
  // expects N cycles between blocks instead of the specified spacing, and with
  // +left_winner_lead=N a margin of N cycles, so that each check can be seen to fail.
  task automatic check_block_schedule(input bit back_to_back);
`ifdef RANKER_PROBE
    int spacing_wanted;
    int lead_wanted;
    int bin;
    string counts;
    if (!$value$plusargs("block_spacing=%d", spacing_wanted)) spacing_wanted = block_spacing();
    if (!$value$plusargs("left_winner_lead=%d", lead_wanted)) lead_wanted = 0;
    counts = "";
    for (int s = 0; s < SPACING_BINS - 1; s++)
      if (block_spacing_count[s] != 0) counts = {counts, $sformatf(" %0d:%0d", s, block_spacing_count[s])};
    if (block_spacing_count[SPACING_BINS - 1] != 0)
      counts = {counts, $sformatf(" %0d or more:%0d", SPACING_BINS - 1, block_spacing_count[SPACING_BINS - 1])};
    $display("ranker: %0d blocks, costs over at most %0d cycles a block, %0d cycles with more than one cost",
             block_count, block_span_most, block_costs_many);
    $display("ranker: spacing between blocks in cycles, with the number of boundaries:%s", counts);
    $display("ranker: next block in the rate stage at least %0d cycles after the last insert", block_lead_least);
    $display("FIGURE ranker_block_spacing_cycles %0d", block_spacing_least);
    $display("FIGURE left_winner_lead_cycles %0d", block_lead_least);
    if (block_count == 0 || block_boundaries == 0)
      fail("no block boundary reached the ranker");
    if (block_lead_least < lead_wanted)
      fail($sformatf("next block in the rate stage %0d cycles after the last insert, at least %0d wanted",
                     block_lead_least, lead_wanted));
    bin = spacing_wanted < SPACING_BINS ? spacing_wanted : SPACING_BINS - 1;
    if (back_to_back && block_spacing_count[bin] != block_boundaries)
      fail($sformatf("%0d of %0d block boundaries at the specified spacing of %0d cycles", block_spacing_count[bin],
                     block_boundaries, spacing_wanted));
`else
    $display("block schedule not checked: the bench was built without RANKER_PROBE");
`endif
  endtask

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

  // No block can take fewer cycles than the lanes need, so a rate a cycle or more below the
  // period says that ID reports more lanes than the build has.
  task automatic check_block_rate(input real rate, input string what);
    if (rate > real'(block_cycles()))
      fail($sformatf("%s: %0.2f cycles per block, over the limit of %0d for %0d lanes", what, rate,
                     block_cycles(), lanes));
    if (rate < real'(block_cycles() - 1))
      fail($sformatf("%s: %0.2f cycles per block, faster than %0d lanes can run (%0d cycles)", what,
                     rate, lanes, block_cycles()));
  endtask

  task automatic test_workload();
    real picture_rate;
    real overall_rate;
    real worst_rate;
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

    // ID is read only now, so that the traffic keeps the timing on which power is measured
    read_lanes();

    // throughput
    boundary = picture_records_mem[0];
    if (received < record_total || boundary < 64) begin
      fail("too few records to measure the throughput");
    end else begin
      picture_rate = cycles_per_block(32, boundary - 1);
      overall_rate = cycles_per_block(32, record_total - 1);
      $display("cycles per block: %0.2f within picture 0, %0.2f from record 32 to the last", picture_rate,
               overall_rate);
      worst_rate = picture_rate > overall_rate ? picture_rate : overall_rate;
      $display("FIGURE cycles_per_block %0.2f", worst_rate);
      check_block_rate(worst_rate, "workload");
    end

    check_ranker_rate();
    check_block_schedule(1'b1);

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
    if (name == "b2b" && received == record_total) check_pictures_overlap(name);
  endtask

  // Each picture's first beat must be taken while the picture before still has records to
  // come, and each picture must run at the lanes' rate.
  task automatic check_pictures_overlap(input string name);
    int first;
    int last;
    for (int p = 0; p < picture_count; p++) begin
      first = picture_record_first[p];
      last = first + picture_records_mem[p] - 1;
      if (p > 0 && sof_cycle[p] >= record_cycle[first - 1])
        fail($sformatf("case %s: picture %0d started %0d cycles after the last record of picture %0d", name, p,
                       sof_cycle[p] - record_cycle[first - 1], p - 1));
      else if (p > 0)
        $display("%s: picture %0d started %0d cycles before the last record of picture %0d", name, p,
                 record_cycle[first - 1] - sof_cycle[p], p - 1);
      if (last - first >= 2)
        check_block_rate(cycles_per_block(first, last), $sformatf("case %s, picture %0d", name, p));
    end
  endtask

  // One picture at the use case's width, 60 tiles a row, from a case that is generated at run
  // time into the folder that +cases= names.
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
      check_block_rate(worst_rate, "3840 samples wide");
    end
    check_ranker_rate();
    check_block_schedule(1'b1);
  endtask

  // One-tile pictures back to back at random spacing. A picture one block wide and three
  // tall keeps three lanes busy about as long as its tile takes to arrive, so each tile starts
  // at a different point of the previous picture's evaluation. Four lanes finish it before
  // the next tile can be complete, and test_phase covers those points instead.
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

  // The same pictures, each picture's last block started by a record leaving the full record
  // buffer, and the next tile's last beat sent 0 to PHASE_TRIALS - 1 cycles later. The next
  // picture's first reads then meet the gradient unit's row reads, which have the tile buffer
  // first, at every phase.
  localparam int RECORD_SLOTS = 64;
  localparam int PHASE_TRIALS = 32;

  task automatic release_records(input int count);
    int target;
    target = received + count;
    rec_ready <= 1'b1;
    while (received < target) @(posedge clk);
    rec_ready <= 1'b0;
  endtask

  task automatic test_phase();
    logic [31:0] status;
    int pictures_before;
    int blocks;
    int spare;
    int fill;
    int last_beat;
    int base;
    apb_read(ADDR_STATUS, status);
    pictures_before = status[31:16];
    load_case("column");
    blocks = picture_records_mem[0];
    last_beat = beat_total - 1;

    // records let out first, so that the block left waiting is the last of its picture
    spare = (blocks - 1 - RECORD_SLOTS % blocks) % blocks;
    fill = (RECORD_SLOTS + spare) / blocks + 1;
    program_config(picture_config(0));
    commit_config("configuration of the one-tile pictures");
    expect_clear();
    for (int p = 0; p < fill + PHASE_TRIALS + 1; p++) expect_records(0, record_total);
    ready_mode = READY_MANUAL;
    rec_ready <= 1'b0;

    // record buffer full and the next tile short of its last beat
    for (int p = 0; p < fill; p++) stream_beats(0, beat_total, 0, -1);
    stream_beats(0, last_beat, 0, -1);
    release_records(spare);

    for (int d = 0; d < PHASE_TRIALS; d++) begin
      repeat (block_cycles()) @(posedge clk);
      base = received;
      fork
        release_records(blocks);
        begin
          while (received == base) @(posedge clk);
          repeat (d) @(posedge clk);
          offer_beat(last_beat);
          stream_beats(0, last_beat, 0, -1);
        end
      join
    end
    offer_beat(last_beat);
    ready_mode = READY_ALWAYS;
    wait_records(expected_count, expected_count * 400 + 20000, "one-tile pictures against the records");
    wait_quiet(500);
    check_pictures_count(pictures_before + fill + PHASE_TRIALS + 1, "after the one-tile pictures against the records");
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
    stall = TILE_BLOCKS * block_cycles() * 3 / 2 + 4000;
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
        if (src_low_longest <= TILE_BLOCKS * block_cycles())
          fail($sformatf("src_ready stayed low for at most %0d cycles during the stall, no longer than a tile period, so fetch never stopped",
                         src_low_longest));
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

  // Beats taken in the first cycle of src_ready, a beat held from earlier included.
  longint first_cycle_beats = 0;
  logic src_ready_before = 1'b0;

  always @(posedge clk) begin
    if (pin_src_valid === 1'b1 && src_ready === 1'b1 && src_ready_before !== 1'b1) first_cycle_beats++;
    src_ready_before = src_ready;
  end

  // records of the first tiles of picture p, in processing order
  function automatic int tile_records(input int p, input int tiles);
    logic [122:0] c;
    int across;
    int columns;
    int rows;
    int total;
    c = picture_config(p);
    across = int'(c[8:3]) + 1;
    total = 0;
    for (int t = 0; t < tiles; t++) begin
      columns = int'(c[8:0]) + 1 - 8 * (t % across);
      rows = int'(c[17:9]) + 1 - 8 * (t / across);
      total += (columns < 8 ? columns : 8) * (rows < 8 ? rows : 8);
    end
    return total;
  endfunction

  task automatic check_tile_records(input string name);
    for (int p = 0; p < picture_count; p++)
      if (tile_records(p, picture_beats_mem[p] / TILE_BEATS) != picture_records_mem[p])
        fail($sformatf("case %s: picture %0d has %0d records, its tiles give %0d", name, p,
                       picture_records_mem[p], tile_records(p, picture_beats_mem[p] / TILE_BEATS)));
  endtask

  // Waits for every record of the tiles sent so far, which need no later beat, then idles.
  localparam int DRAIN_LIMIT = 30000;

  task automatic drain_then_idle(input int records, input int idle, input string what);
    longint start;
    start = cycle;
    while (received < records && cycle - start < DRAIN_LIMIT) @(posedge clk);
    if (received < records)
      fail($sformatf("%s: %0d of %0d records of the tiles sent after %0d cycles", what, received, records,
                     DRAIN_LIMIT));
    repeat (idle) @(posedge clk);
  endtask

  // one beat, held until taken; starts on a clk edge
  task automatic offer_beat(input int index);
    src_valid <= 1'b1;
    src_sof <= beat_mem[index][128];
    src_data <= beat_mem[index][127:0];
    do @(posedge clk); while (src_ready !== 1'b1);
    src_valid <= 1'b0;
    src_sof <= 1'b0;
  endtask

  // Picture p with gaps inside and between its tiles. Drains before odd tiles, before the first
  // tile of the second tile row and in the middle of every third tile leave the pipeline empty,
  // and fixed gaps leave a tile buffer idle after its first beat and before its last.
  task automatic stream_with_gaps(input int p);
    int tiles;
    int across;
    int first;
    int gap;
    logic [122:0] c;
    string what;
    c = picture_config(p);
    tiles = picture_beats_mem[p] / TILE_BEATS;
    across = int'(c[8:3]) + 1;
    first = picture_record_first[p];
    align_clk();
    for (int t = 0; t < tiles; t++) begin
      for (int b = 0; b < TILE_BEATS; b++) begin
        what = $sformatf("picture %0d, before beat %0d of tile %0d", p, b, t);
        gap = 0;
        if (b == 0 && t == across) drain_then_idle(first + tile_records(p, t), 3000, what);
        else if (b == 0 && t % 2 == 1) drain_then_idle(first + tile_records(p, t), 400, what);
        else if (b == 0 && t > 0) gap = 500 + random_below(1500);
        else if (b == 1 && t % 3 == 1) gap = 700;
        else if (b == 128 && t % 3 == 2) drain_then_idle(first + tile_records(p, t), 800, what);
        else if (b == 255 && t % 3 == 0) gap = 1500;
        else if (random_below(100) < 10) gap = 1 + random_below(8);
        repeat (gap) @(posedge clk);
        offer_beat(picture_beat_first[p] + TILE_BEATS * t + b);
        if (t == 0 && b == 0) sof_accepted[p] = 1'b1;
      end
    end
  endtask

  // With rec_ready low, the record buffer fills and fetch stops, so src_ready stays low for
  // longer than the tile period that it can stay low for in normal flow.
  task automatic wait_source_stopped(input string what);
    int src_low;
    int stopped;
    int limit;
    longint start;
    stopped = TILE_BLOCKS * block_cycles() + 1000;
    limit = 3 * TILE_BLOCKS * block_cycles();
    src_low = 0;
    start = cycle;
    while (src_low < stopped && cycle - start < limit) begin
      @(posedge clk);
      if (pin_src_valid === 1'b1 && src_ready === 1'b0) src_low++;
      else src_low = 0;
    end
    if (src_low < stopped)
      fail($sformatf("%s: rec_ready low for %0d cycles, but src_ready never stayed low for %0d", what,
                     cycle - start, stopped));
  endtask

  // Long gaps in the source stream and long stalls of the record stream, so that every memory
  // and register group sits idle between its accesses and starts again from there.
  localparam int STALL_AFTER = 100;
  localparam int DRIP_RECORDS = 40;
  localparam int FIRST_CYCLE_LEAST = 6;

  task automatic test_idle();
    int pictures_before;
    longint first_beats;
    int limit;
    int target;
    logic [31:0] status;
    watchdog_cycles = cycle + 600000;
    ready_mode = READY_ALWAYS;
    first_beats = first_cycle_beats;
    apb_read(ADDR_STATUS, status);
    pictures_before = status[31:16];

    // back-to-back pictures with gaps in and between their tiles
    load_case("b2b");
    check_tile_records("b2b");
    limit = record_total * 400 + 40000;
    for (int p = 0; p < MAX_PICTURES; p++) begin
      sof_accepted[p] = 1'b0;
      config_ready[p] = 1'b0;
    end
    expect_clear();
    expect_records(0, record_total);
    program_config(picture_config(0));
    commit_config("configuration of picture 0 with source gaps");
    config_ready[0] = 1'b1;
    fork
      for (int p = 0; p < picture_count; p++) begin
        while (!config_ready[p]) @(posedge clk);
        stream_with_gaps(p);
      end
      for (int p = 1; p < picture_count; p++) begin
        while (!sof_accepted[p-1]) @(posedge pclk);
        program_config(picture_config(p));
        commit_config($sformatf("configuration of picture %0d with source gaps", p));
        config_ready[p] = 1'b1;
      end
    join
    wait_records(record_total, limit, "b2b with source gaps");
    wait_quiet(2000);
    check_pictures_count(pictures_before + picture_count, "b2b with source gaps");

    // record stream stalled with the record buffer full, then one record or beat at a time
    load_case("edges");
    check_tile_records("edges");
    limit = record_total * 400 + 80000;
    program_config(picture_config(0));
    commit_config("configuration of edges with record stalls");
    expect_clear();
    expect_records(0, record_total);
    ready_mode = READY_MANUAL;
    rec_ready <= 1'b1;
    fork
      stream_beats(0, beat_total, 0, 0);
      begin
        while (received < STALL_AFTER) @(posedge clk);
        rec_ready <= 1'b0;
        wait_source_stopped("edges with record stalls");
        $display("idle: record stream stalled after %0d records until fetch stopped", received);
        for (int k = 0; k < DRIP_RECORDS; k++) begin
          if (k % 2 == 0) begin
            repeat (4) begin
              rec_ready <= 1'b1;
              @(posedge clk);
              rec_ready <= 1'b0;
              repeat (100 + random_below(300)) @(posedge clk);
            end
          end else begin
            target = received + 1;
            rec_ready <= 1'b1;
            while (received < target) @(posedge clk);
            rec_ready <= 1'b0;
            repeat (k % 8 == 3 ? 3500 : 200 + random_below(700)) @(posedge clk);
          end
        end
        ready_mode = READY_ALWAYS;
      end
    join
    wait_records(record_total, limit, "edges with record stalls");
    wait_quiet(2000);
    check_pictures_count(pictures_before + 3, "edges with record stalls");

    $display("idle: %0d beats taken in the first cycle of src_ready", first_cycle_beats - first_beats);
    if (first_cycle_beats - first_beats < FIRST_CYCLE_LEAST)
      fail($sformatf("only %0d beats were taken in the first cycle of src_ready, expected at least %0d",
                     first_cycle_beats - first_beats, FIRST_CYCLE_LEAST));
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

  // rst_n at its minimum length, at a moment that the caller has chosen in mid-traffic
  task automatic reset_in_traffic(input string what);
    align_clk();
    stream_abort = 1'b1;
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    check_core_reset_outputs(what);
  endtask

  // Releases rst_n with picture p's first beat offered and a STATUS read in the first cycle, and
  // checks every record of the picture against the configuration committed last.
  task automatic picture_after_reset(input int p, input string what);
    logic [31:0] status;
    int limit;
    limit = picture_records_mem[p] * 400 + 20000;
    stream_abort = 1'b0;
    expect_clear();
    expect_records(picture_record_first[p], picture_records_mem[p]);
    rst_n <= 1'b1;
    fork
      stream_beats(picture_beat_first[p], picture_beats_mem[p], 0, -1);
      begin
        repeat (2) begin
          @(posedge clk);
          if (src_ready !== 1'b0) fail($sformatf("%s: src_ready high within two cycles after the core reset", what));
        end
      end
      begin
        apb_read(ADDR_STATUS, status);
        if (status[2] !== 1'b0 || status[31:16] !== 16'd0)
          fail($sformatf("%s: first STATUS read after the core reset gives 0x%08h", what, status));
      end
    join
    wait_records(picture_records_mem[p], limit, what);
    wait_quiet(500);
    check_pictures_count(1, what);
    apb_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b010)
      fail($sformatf("%s: STATUS 0x%08h after the picture, expected CONFIGURED only", what, status));
  endtask

  // rst_n in mid-traffic where a memory or register group waits or sits idle, each time
  // followed by a whole picture
  localparam int LINE_READ_RECORDS = 191;

  task automatic test_reset_traffic();
    logic [122:0] after_config;
    logic [122:0] edges_config;
    string what;
    watchdog_cycles = cycle + 600000;
    ready_mode = READY_MANUAL;
    rec_ready <= 1'b1;
    load_case("b2b");
    after_config = picture_config(1);
    load_case("edges");
    edges_config = picture_config(0);

    // a tile buffer part-filled and idle, with a commit in mid-picture
    what = "rst_n with 100 beats of the second tile stored";
    program_config(edges_config);
    commit_config("configuration of edges");
    expect_clear();
    expect_records(0, record_total);
    stream_beats(0, TILE_BEATS + 100, 0, 0);
    program_config(after_config);
    commit_config("configuration after the reset");
    repeat (300) @(posedge clk);
    reset_in_traffic(what);
    load_case("b2b");
    picture_after_reset(1, what);

    // record buffer full, fetch waiting in a tile
    what = "rst_n with the record buffer full and a record waiting";
    load_case("edges");
    program_config(edges_config);
    commit_config("configuration of edges");
    expect_clear();
    expect_records(0, record_total);
    rec_ready <= 1'b0;
    fork
      stream_beats(0, beat_total, 0, 0);
      begin
        wait_source_stopped(what);
        program_config(after_config);
        commit_config("configuration after the reset");
        if (rec_valid !== 1'b1) fail($sformatf("%s: no record beat waits before the reset", what));
        reset_in_traffic(what);
      end
    join
    rec_ready <= 1'b1;
    load_case("b2b");
    picture_after_reset(1, what);

    // second tile row reading the line buffer, a record half sent
    what = "rst_n as the second tile row starts";
    load_case("edges");
    program_config(edges_config);
    commit_config("configuration of edges");
    expect_clear();
    expect_records(0, record_total);
    fork
      stream_beats(0, beat_total, 0, 0);
      begin
        while (received < 100) @(posedge clk);
        program_config(after_config);
        commit_config("configuration after the reset");
        while (!(received >= LINE_READ_RECORDS && record_beat == 1)) @(posedge clk);
        reset_in_traffic(what);
      end
    join
    load_case("b2b");
    picture_after_reset(1, what);

    // pipeline drained and idle between two tile rows
    what = "rst_n with a picture idle between its tile rows";
    program_config(picture_config(0));
    commit_config("configuration of picture 0 of b2b");
    expect_clear();
    expect_records(0, picture_records_mem[0]);
    stream_beats(0, 4 * TILE_BEATS, 0, 0);
    drain_then_idle(tile_records(0, 4), 2000, what);
    program_config(edges_config);
    commit_config("configuration after the reset");
    reset_in_traffic(what);
    load_case("edges");
    picture_after_reset(0, what);
    ready_mode = READY_ALWAYS;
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
        if (!id_valid(value)) fail($sformatf("ID reads 0x%08h after the APB reset", value));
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
    if (!id_valid(value))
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
    id_write(32'h0, "ID written with zero");
    id_write(32'hffff_ffff, "ID written with all ones");
    apb_read(ADDR_ID, value);
    id_write(~value, "ID written with its complement");
    id_write(value ^ 32'h0000_ff00, "ID written with REVISION inverted");
    id_write({BLOCK_ID, 8'h22, value[7:0]}, "ID written with the REVISION of release 2.2");
    id_write(32'h0, "ID written at an unaligned address", ADDR_ID | 12'h3);
    status_write(32'hffff_ffff, "STATUS written with all ones");
    status_write(32'h0, "STATUS written with zero");
    apb_read(ADDR_ID, value);
    if (!id_valid(value)) fail($sformatf("ID reads 0x%08h after writes", value));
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

    // boot sequence: the whole table from ID up, then a commit
    program_config(other_config);
    commit_config("other configuration before the boot sequence");
    id_write(32'h0, "ID written by the boot sequence");
    apb_write(ADDR_CTRL, 32'h0);
    status_write(32'h0, "STATUS written by the boot sequence");
    program_config(small_config);
    apb_write(ADDR_CTRL, 32'h1);
    wait_configured("boot sequence", taken);
    apb_read(ADDR_ID, value);
    if (!id_valid(value)) fail($sformatf("ID reads 0x%08h after the boot sequence", value));
    check_config_registers(small_config, "registers after the boot sequence");
    expect_clear();
    expect_records(0, small_records);
    stream_beats(0, small_beats, 0, 0);
    wait_records(small_records, limit, "picture after the boot sequence");
    wait_quiet(200);
  endtask

  // clear of STATUS.SOF_ERROR
  localparam logic [31:0] SOF_ERROR_BIT = 32'h0000_0004;
  localparam int CLEAR_EDGE = 3;
  localparam int CLEAR_EDGE_LATEST = 4;
  localparam int CLEAR_STATUS_AGE = 11;
  localparam int CLEAR_AGE_TRIALS = 48;
  localparam int CLEAR_AGE_LAST = CLEAR_STATUS_AGE + 3;
  localparam int CLEAR_ROUNDS = 6;
  localparam int DISCARD_WAIT_LIMIT = 2000;
  localparam logic [127:0] DISCARD_DATA = 128'h0f1e_2d3c_4b5a_6978_8796_a5b4_c3d2_e1f0;

  int clear_accesses = 0;
  longint beats_accepted = 0;
  int clear_cleared_latest = 0;
  int clear_set_earliest = 1000;
  int clear_status_latest = 0;

  // clears as the DUT samples them, counted at the pclk edge of the access phase
  always @(posedge pclk) begin
    if (pin_psel === 1'b1 && pin_penable === 1'b1 && pin_pwrite === 1'b1 && pready === 1'b1 &&
        pin_paddr[11:2] == ADDR_STATUS[11:2] && pin_pwdata[2] === 1'b1)
      clear_accesses++;
  end

  always @(posedge clk) begin
    if (pin_src_valid === 1'b1 && src_ready === 1'b1) beats_accepted++;
  end

  // Reset values and width of the clear's pulse in config_sync. No port shows them, because
  // the core reset also clears SOF_ERROR and no beat is accepted until long after a clear in
  // flight has acted. Reading them reaches inside the design, so the check is compiled only
  // with CLEAR_PROBE (make eco-broken), like the ranker's count.
  longint clear_probe_apb_edges = 0;
  longint clear_probe_core_edges = 0;

`ifdef CLEAR_PROBE
  bit clear_probe_apb_reset = 1'b0;
  bit clear_probe_request = 1'b0;
  bit clear_probe_core_reset = 1'b0;

  always @(posedge pclk) begin
    if (clear_probe_apb_reset) begin
      clear_probe_apb_edges++;
      if (dut.u_config_sync.clear_request !== 1'b0)
        fail($sformatf("clear_request %b after a pclk edge in the APB reset", dut.u_config_sync.clear_request));
    end
    if (clear_probe_request && dut.u_config_sync.clear_request === 1'b1)
      fail("clear_request high for more than one pclk cycle");
    clear_probe_apb_reset = (dut.u_config_sync.prst_n === 1'b0);
    clear_probe_request = (dut.u_config_sync.clear_request === 1'b1);
  end

  always @(posedge clk) begin
    if (clear_probe_core_reset) begin
      clear_probe_core_edges++;
      if ({dut.u_config_sync.clear_request_sync, dut.u_config_sync.clear_request_seen,
           dut.u_config_sync.sof_clear} !== 3'b000)
        fail($sformatf("clear path %b%b, sof_clear %b after a clk edge in the core reset",
                       dut.u_config_sync.clear_request_sync, dut.u_config_sync.clear_request_seen,
                       dut.u_config_sync.sof_clear));
    end
    clear_probe_core_reset = (dut.u_config_sync.rst_n === 1'b0);
  end
`endif

  task automatic report_clear_probe();
`ifdef CLEAR_PROBE
    $display("clear path checked at %0d pclk edges in the APB reset and %0d clk edges in the core reset",
             clear_probe_apb_edges, clear_probe_core_edges);
    if (clear_probe_apb_edges == 0 || clear_probe_core_edges == 0)
      fail("the clear path was never seen in reset");
`else
    $display("clear path not checked: the bench was built without CLEAR_PROBE");
`endif
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] write_data,
                               input bit expect_error, input string what, input bit aligned = 1'b0);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb_access(1'b1, address, write_data, read_data, error, waits, aligned);
    if (error !== expect_error)
      fail($sformatf("%s: write of 0x%08h to 0x%03h gave pslverr %b, expected %b", what, write_data,
                     address, error, expect_error));
    if (read_data !== 32'h0)
      fail($sformatf("%s: write to 0x%03h returned read data 0x%08h", what, address, read_data));
    if (waits != 0 && !apb_waits_allowed)
      fail($sformatf("%s: write to 0x%03h took %0d wait states", what, address, waits));
  endtask

  task automatic status_write(input logic [31:0] write_data, input string what, input bit aligned = 1'b0);
    write_checked(ADDR_STATUS, write_data, 1'b0, what, aligned);
  endtask

  // Reads STATUS until SOF_ERROR reads as expected; the fields of the core lag by up to
  // STATUS_AGE pclk cycles.
  task automatic wait_sof_error(input logic expected_flag, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] !== expected_flag && polls < 12);
    if (status[2] !== expected_flag)
      fail($sformatf("%s: STATUS 0x%08h, SOF_ERROR never reads %b", what, status, expected_flag));
  endtask

  // one discarded beat, held until accepted
  task automatic send_discard(input string what);
    int waited;
    waited = 0;
    align_clk();
    src_valid <= 1'b1;
    src_sof <= 1'b0;
    src_data <= DISCARD_DATA;
    do begin
      @(posedge clk);
      waited++;
    end while (src_ready !== 1'b1 && waited < DISCARD_WAIT_LIMIT);
    if (src_ready !== 1'b1) fail($sformatf("%s: discarded beat not accepted in %0d cycles", what, waited));
    src_valid <= 1'b0;
  endtask

  task automatic set_sof_error(input string what);
    send_discard(what);
    wait_sof_error(1'b1, {what, ", after a discarded beat"});
  endtask

  // Offers a discarded beat so that it is accepted at clk edge edge_index after the access
  // phase of clear number ordinal. Must start before that access phase.
  task automatic discard_at_edge(input int ordinal, input int edge_index, input string what);
    int index;
    index = 0;
    align_clk();
    while (index < edge_index - 1) begin
      @(posedge clk);
      if (clear_accesses >= ordinal) index++;
    end
    src_valid <= 1'b1;
    src_sof <= 1'b0;
    src_data <= DISCARD_DATA;
    @(posedge clk);
    if (src_ready !== 1'b1)
      fail($sformatf("%s: beat not accepted at clk edge %0d after the clear", what, edge_index));
    src_valid <= 1'b0;
  endtask

  // STATUS read whose access phase is offset pclk cycles after the edge the caller stands on
  task automatic read_status_at(input int offset, output logic [31:0] status);
    repeat (offset - 2) @(posedge pclk);
    apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
  endtask

  // One clear against one discarded beat at a random clock phase. Returns SOF_ERROR as read
  // CLEAR_STATUS_AGE pclk cycles after the clear, and checks that it holds 10 cycles later.
  task automatic clear_against_discard(input int edge_index, output logic flag, input string what);
    logic [31:0] status;
    logic [31:0] later;
    int base;
    set_sof_error(what);
    repeat (random_below(38)) @(posedge pclk);
    align_clk();
    base = clear_accesses;
    fork
      begin
        status_write(SOF_ERROR_BIT, what, 1'b1);
        read_status_at(CLEAR_STATUS_AGE, status);
      end
      discard_at_edge(base + 1, edge_index, what);
    join
    flag = status[2];
    read_status_at(10, later);
    if (later[2] !== flag)
      fail($sformatf("%s: SOF_ERROR reads %b %0d pclk cycles after the clear and %b 10 cycles later",
                     what, flag, CLEAR_STATUS_AGE, later[2]));
    if (clear_accesses != base + 1)
      fail($sformatf("%s: %0d clears seen at the pins, expected 1", what, clear_accesses - base));
  endtask

  // discards at the edges around the clear, at several phases
  task automatic check_clear_edges();
    logic flag;
    string what;
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      for (int edge_index = CLEAR_EDGE - 1; edge_index <= CLEAR_EDGE_LATEST + 1; edge_index++) begin
        what = $sformatf("discard at clk edge %0d after the clear, round %0d", edge_index, round);
        clear_against_discard(edge_index, flag, what);
        if (flag === 1'b0 && edge_index > clear_cleared_latest) clear_cleared_latest = edge_index;
        if (flag === 1'b1 && edge_index < clear_set_earliest) clear_set_earliest = edge_index;
        if (flag !== (edge_index >= CLEAR_EDGE))
          fail($sformatf("%s: SOF_ERROR reads %b, expected %b (clear at edge %0d, setting wins)", what,
                         flag, edge_index >= CLEAR_EDGE, CLEAR_EDGE));
      end
    end
    $display("clear latency: discards at clk edge %0d or earlier cleared, at edge %0d or later kept",
             clear_cleared_latest, clear_set_earliest);
    if (clear_set_earliest != clear_cleared_latest + 1)
      fail("the clear does not act at one consistent clk edge");
    else
      $display("FIGURE clear_latency_clk_edges %0d", clear_set_earliest);
    if (clear_cleared_latest >= CLEAR_EDGE_LATEST)
      fail($sformatf("a discard at clk edge %0d was still cleared, beyond the bound of edge %0d",
                     clear_cleared_latest, CLEAR_EDGE_LATEST));
    if (clear_set_earliest < CLEAR_EDGE)
      fail($sformatf("a discard at clk edge %0d survived the clear, which must act at edge %0d or %0d",
                     clear_set_earliest, CLEAR_EDGE, CLEAR_EDGE_LATEST));
  endtask

  // STATUS after a clear at one pclk cycle of resolution. A read takes two pclk cycles, so each
  // trial reads every two cycles and odd trials start one cycle later, and together they read
  // at every offset from 2 to CLEAR_AGE_LAST. The random wait moves each clear against the
  // status handshake, and pclk drifts against clk from one trial to the next.
  task automatic check_clear_status_age();
    logic [31:0] status;
    int reads [CLEAR_AGE_LAST + 1];
    int flag_kept [CLEAR_AGE_LAST + 1];
    bit cleared;
    int offset;
    string what;
    string counts;
    reads = '{default: 0};
    flag_kept = '{default: 0};
    for (int trial = 0; trial < CLEAR_AGE_TRIALS; trial++) begin
      what = $sformatf("STATUS after a clear, trial %0d", trial);
      set_sof_error(what);
      repeat (random_below(8)) @(posedge pclk);
      status_write(SOF_ERROR_BIT, what, 1'b1);
      offset = 2 + trial % 2;
      repeat (offset - 2) @(posedge pclk);
      cleared = 1'b0;
      while (offset <= CLEAR_AGE_LAST) begin
        apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
        reads[offset]++;
        if (status[2] !== 1'b0) begin
          flag_kept[offset]++;
          if (cleared)
            fail($sformatf("%s: SOF_ERROR reads 1 again %0d pclk cycles after the clear", what, offset));
          else if (offset >= CLEAR_STATUS_AGE)
            fail($sformatf("%s: SOF_ERROR still reads 1 %0d pclk cycles after the clear", what, offset));
        end else begin
          cleared = 1'b1;
        end
        offset += 2;
      end
    end

    // first offset from which every read showed the clear
    clear_status_latest = 2;
    counts = "";
    for (int age = 2; age <= CLEAR_AGE_LAST; age++) begin
      if (reads[age] == 0) fail($sformatf("no STATUS read %0d pclk cycles after a clear", age));
      if (flag_kept[age] != 0) clear_status_latest = age + 1;
      counts = {counts, $sformatf(" %0d:%0d/%0d", age, flag_kept[age], reads[age])};
    end
    $display("STATUS reads still showing SOF_ERROR, by pclk cycles after the clear:%s", counts);
    $display("every STATUS read from %0d pclk cycles after the write showed the clear (bound %0d)",
             clear_status_latest, CLEAR_STATUS_AGE);
    $display("FIGURE clear_status_pclk_cycles %0d", clear_status_latest);
  endtask

  // two clears two pclk cycles apart, with a discard between them and one near the second
  task automatic check_second_clear();
    logic [31:0] status;
    logic [31:0] early;
    int base;
    string what;
    for (int edge_index = CLEAR_EDGE - 1; edge_index <= CLEAR_EDGE; edge_index++) begin
      what = $sformatf("clears back to back, discard at clk edge %0d after the second", edge_index);
      set_sof_error(what);
      repeat (random_below(38)) @(posedge pclk);
      align_clk();
      base = clear_accesses;
      fork
        begin
          status_write(SOF_ERROR_BIT, {what, ", first"}, 1'b1);
          status_write(SOF_ERROR_BIT, {what, ", second"}, 1'b1);
          read_status_at(CLEAR_STATUS_AGE, status);
        end
        begin
          discard_at_edge(base + 1, 6, {what, ", between the clears"});
          discard_at_edge(base + 2, edge_index, what);
        end
      join
      if (clear_accesses != base + 2)
        fail($sformatf("%s: %0d clears seen at the pins, expected 2", what, clear_accesses - base));
      if (status[2] !== (edge_index >= CLEAR_EDGE))
        fail($sformatf("%s: SOF_ERROR reads %b, expected %b", what, status[2], edge_index >= CLEAR_EDGE));
    end

    // a second clear while STATUS still shows the flag from before the first
    what = "second clear while STATUS still reads SOF_ERROR";
    set_sof_error(what);
    align_clk();
    base = clear_accesses;
    fork
      begin
        status_write(SOF_ERROR_BIT, {what, ", first"}, 1'b1);
        apb_read(ADDR_STATUS, early, 1'b0, 1'b1);
        status_write(SOF_ERROR_BIT, {what, ", second"}, 1'b1);
        read_status_at(CLEAR_STATUS_AGE, status);
      end
      discard_at_edge(base + 1, 6, what);
    join
    $display("%s: STATUS read 0x%08h between the clears", what, early);
    if (early[2] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h between the clears", what, early));
    if (status[2] !== 1'b0)
      fail($sformatf("%s: SOF_ERROR reads %b %0d pclk cycles after the second clear", what, status[2],
                     CLEAR_STATUS_AGE));
  endtask

  // A clear and a commit close together. The reset case gives the records of its own
  // configuration only, so that one is always the one expected in the core.
  task automatic run_reset_picture(input string what);
    int limit;
    limit = picture_records_mem[0] * 400 + 10000;
    expect_clear();
    expect_records(0, picture_records_mem[0]);
    stream_beats(0, picture_beats_mem[0], 0, 0);
    wait_records(picture_records_mem[0], limit, what);
    wait_quiet(200);
  endtask

  task automatic check_clear_and_commit();
    logic [122:0] small_config;
    logic [122:0] other_config;
    logic [31:0] status;
    int taken;
    string what;
    load_case("reset");
    small_config = picture_config(0);
    other_config = make_config(~small_config[122:58], small_config[57:38] + 20'd1111,
                               small_config[37:18] + 20'd555, small_config[17:9] ^ 9'd1,
                               small_config[8:0]);

    // register writes without a commit, then a clear
    what = "clear after writes without a commit";
    program_config(small_config);
    commit_config("configuration of the reset case");
    program_config(other_config);
    set_sof_error(what);
    status_write(SOF_ERROR_BIT, what, 1'b1);
    read_status_at(CLEAR_STATUS_AGE, status);
    if (status[2:0] !== 3'b010)
      fail($sformatf("%s: STATUS 0x%08h, expected CONFIGURED only", what, status));
    run_reset_picture(what);
    check_config_registers(other_config, what);

    // commit two pclk cycles after a clear
    what = "commit during a clear";
    commit_config("other configuration");
    program_config(small_config);
    set_sof_error(what);
    status_write(SOF_ERROR_BIT, what, 1'b1);
    apb_write(ADDR_CTRL, 32'h1, 1'b0, 1'b1);
    apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h, BUSY clear right after the commit", what, status));
    read_status_at(CLEAR_STATUS_AGE - 4, status);
    if (status[2] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%08h %0d pclk cycles after the clear", what, status, CLEAR_STATUS_AGE));
    wait_configured(what, taken);
    run_reset_picture(what);

    // clear two pclk cycles after a commit, while its snapshot is in transfer
    what = "clear during a commit's transfer";
    program_config(other_config);
    commit_config("other configuration");
    program_config(small_config);
    set_sof_error(what);
    apb_write(ADDR_CTRL, 32'h1, 1'b0, 1'b1);
    status_write(SOF_ERROR_BIT, what, 1'b1);
    apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h, BUSY clear during the transfer", what, status));
    read_status_at(CLEAR_STATUS_AGE - 2, status);
    if (status[2] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%08h %0d pclk cycles after the clear", what, status, CLEAR_STATUS_AGE));
    wait_configured(what, taken);
    run_reset_picture(what);
  endtask

  // clears while a picture's beats arrive and while its records leave
  task automatic check_clear_in_picture();
    logic [31:0] status;
    longint first_beat;
    int limit;
    int pictures_before;
    load_case("reset");
    program_config(picture_config(0));
    commit_config("configuration of the reset case");
    set_sof_error("before the picture");
    apb_read(ADDR_STATUS, status);
    pictures_before = status[31:16];
    limit = picture_records_mem[0] * 400 + 10000;
    expect_clear();
    expect_records(0, picture_records_mem[0]);
    first_beat = beats_accepted;
    fork
      stream_beats(0, picture_beats_mem[0], 30, 0);
      begin
        while (beats_accepted < first_beat + picture_beats_mem[0] / 2) @(posedge clk);
        status_write(SOF_ERROR_BIT, "clear in mid-picture");
        read_status_at(CLEAR_STATUS_AGE, status);
        if (status[2] !== 1'b0)
          fail($sformatf("STATUS 0x%08h %0d pclk cycles after a clear in mid-picture", status, CLEAR_STATUS_AGE));
        while (received < picture_records_mem[0] / 2) @(posedge clk);
        status_write(SOF_ERROR_BIT, "clear while the records leave");
      end
    join
    if (beats_accepted != first_beat + picture_beats_mem[0])
      fail("beats accepted during the picture do not match the beats sent");
    wait_records(picture_records_mem[0], limit, "picture with clears");
    wait_quiet(200);
    check_pictures_count(pictures_before + 1, "after the picture with clears");
    apb_read(ADDR_STATUS, status);
    if (status[2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after a picture with clears and no discarded beat", status));
  endtask

  // writes that must leave SOF_ERROR set
  task automatic check_writes_without_clear();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] keep [5] = '{32'h0, 32'hffff_fffb, 32'h0000_0003, 32'hfffb_0000, 32'h0000_0008};
    apb_check(ADDR_STATUS, 32'h2, "STATUS before any clear");
    status_write(SOF_ERROR_BIT, "clear with SOF_ERROR at zero");
    repeat (CLEAR_STATUS_AGE) @(posedge pclk);
    apb_check(ADDR_STATUS, 32'h2, "STATUS after a clear with SOF_ERROR at zero");

    set_sof_error("writes without a clear");
    apb_read(ADDR_STATUS, status_before);
    foreach (keep[i]) status_write(keep[i], "STATUS written with bit 2 at zero");
    id_write(SOF_ERROR_BIT, "ID written with bit 2");
    apb_write(ADDR_CTRL, SOF_ERROR_BIT);
    write_checked(ADDR_STATUS | 12'h3, SOF_ERROR_BIT, 1'b0, "STATUS written at an unaligned address", 1'b1);
    repeat (CLEAR_STATUS_AGE) @(posedge pclk);
    apb_read(ADDR_STATUS, status_after);
    if (status_before[2] !== 1'b1 || status_after !== (status_before & ~SOF_ERROR_BIT))
      fail($sformatf("STATUS 0x%08h before writes without a clear and one clear, 0x%08h after", status_before, status_after));
    set_sof_error("writes without a clear");
    repeat (CLEAR_STATUS_AGE) @(posedge pclk);
    apb_read(ADDR_STATUS, status_before);
    foreach (keep[i]) status_write(keep[i], "STATUS written with bit 2 at zero");
    apb_write(ADDR_CTRL, SOF_ERROR_BIT);
    id_write(SOF_ERROR_BIT, "ID written with bit 2");
    id_write(32'hffff_ffff, "ID written with all ones");
    repeat (CLEAR_STATUS_AGE) @(posedge pclk);
    apb_read(ADDR_STATUS, status_after);
    if (status_after !== status_before)
      fail($sformatf("STATUS 0x%08h before writes with bit 2 at zero and to ID, 0x%08h after", status_before,
                     status_after));
  endtask

  task automatic test_sof_clear();
    watchdog_cycles = 400000;
    ready_mode = READY_ALWAYS;
    check_writes_without_clear();
    check_clear_edges();
    check_clear_status_age();
    check_second_clear();
    check_clear_and_commit();
    check_clear_in_picture();
    report_clear_probe();
  endtask

  // rst_n held long, with a clear wholly inside it
  task automatic check_clear_inside_core_reset();
    logic [31:0] status;
    string what;
    what = "clear inside a core reset";
    set_sof_error(what);
    align_clk();
    rst_n <= 1'b0;
    repeat (8) @(posedge pclk);
    apb_read(ADDR_STATUS, status);
    if (status[2:1] !== 2'b00)
      fail($sformatf("%s: STATUS 0x%08h during the core reset, expected SOF_ERROR and CONFIGURED zero", what,
                     status));
    status_write(SOF_ERROR_BIT, what, 1'b1);
    repeat (4) @(posedge pclk);
    @(posedge clk);
    rst_n <= 1'b1;
    send_discard(what);
    wait_sof_error(1'b1, {what, ", then a discarded beat"});
  endtask

  // rst_n released at clk edge release_edge after the access phase of a clear, so that the
  // pulse spans edge 2 of the release or ends before it
  task automatic check_clear_across_core_release();
    logic [31:0] status;
    int base;
    int index;
    int taken;
    string what;
    for (int release_edge = 1; release_edge <= 12; release_edge++) begin
      for (int discard = 0; discard < 2; discard++) begin
        what = $sformatf("clear with rst_n released at clk edge %0d after it%s", release_edge,
                         discard != 0 ? ", discarded beat from the release" : "");
        set_sof_error(what);
        align_clk();
        rst_n <= 1'b0;
        repeat (CORE_RESET_CYCLES + random_below(10)) @(posedge clk);
        base = clear_accesses;
        fork
          status_write(SOF_ERROR_BIT, what, 1'b1);
          begin
            index = 0;
            while (index < release_edge) begin
              @(posedge clk);
              if (clear_accesses > base) index++;
            end
            rst_n <= 1'b1;
            if (discard != 0) send_discard(what);
          end
        join
        if (discard != 0) begin
          wait_sof_error(1'b1, what);
        end else begin
          // first accesses after the core reset
          apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
          if (status[2] !== 1'b0)
            fail($sformatf("%s: first STATUS read after the core reset gives 0x%08h", what, status));
          status_write(SOF_ERROR_BIT, {what, ", first write after the core reset"}, 1'b1);
          wait_configured(what, taken);
          read_status_at(CLEAR_STATUS_AGE + 2, status);
          if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h after the core reset", what, status));
        end
      end
    end
  endtask

  // presetn driven low at pclk edge P + 2; a clear whose setup phase is at P + 2 + setup_offset
  task automatic check_clear_around_apb_reset();
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;
    int waits;
    int taken;
    string what;
    for (int setup_offset = -2; setup_offset <= 4; setup_offset++) begin
      what = $sformatf("clear with its setup phase %0d pclk cycles after presetn falls", setup_offset);
      set_sof_error(what);
      apb_waits_allowed = 1'b1;
      align_pclk();
      fork
        begin
          repeat (2 + setup_offset) @(posedge pclk);
          apb_access(1'b1, ADDR_STATUS, SOF_ERROR_BIT, read_data, error, waits, 1'b1);
        end
        begin
          repeat (2) @(posedge pclk);
          presetn <= 1'b0;
          repeat (APB_RESET_CYCLES) @(posedge pclk);
          presetn <= 1'b1;
        end
      join
      if (error !== 1'b0 || read_data !== 32'h0)
        fail($sformatf("%s: pslverr %b, read data 0x%08h", what, error, read_data));
      // An access phase at edge 1 of the reset still completes; later ones wait for its end.
      if ((setup_offset <= 0) != (waits == 0))
        fail($sformatf("%s: %0d wait states", what, waits));
      wait_configured(what, taken);
      apb_waits_allowed = 1'b0;
      read_status_at(CLEAR_STATUS_AGE + 2, status);
      if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h after the APB reset", what, status));
    end

    // no clear: the flag survives the APB reset and reads zero only until the first transfer
    what = "APB reset without a clear";
    set_sof_error(what);
    apb_reset_checked(what);
    apb_waits_allowed = 1'b1;
    apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, waits, 1'b1);
    apb_waits_allowed = 1'b0;
    if (waits < 1 || error !== 1'b0 || status[2] !== 1'b0)
      fail($sformatf("%s: first read gives STATUS 0x%08h after %0d wait states, pslverr %b", what, status,
                     waits, error));
    wait_sof_error(1'b1, what);
    wait_configured(what, taken);

    // first access after the APB reset is a clear
    what = "clear as the first access after an APB reset";
    apb_reset_checked(what);
    apb_waits_allowed = 1'b1;
    apb_access(1'b1, ADDR_STATUS, SOF_ERROR_BIT, read_data, error, waits, 1'b1);
    if (waits < 1 || error !== 1'b0 || read_data !== 32'h0)
      fail($sformatf("%s: %0d wait states, pslverr %b, read data 0x%08h", what, waits, error, read_data));
    wait_configured(what, taken);
    apb_waits_allowed = 1'b0;
    read_status_at(CLEAR_STATUS_AGE + 2, status);
    if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h", what, status));
    repeat (20) @(posedge pclk);
    apb_read(ADDR_STATUS, status);
    if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h 20 pclk cycles later", what, status));
  endtask

  // both resets at their minimum lengths, with a clear around their start
  task automatic check_clear_both_resets();
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;
    int waits;
    int taken;
    string what;
    for (int setup_offset = -2; setup_offset <= 1; setup_offset++) begin
      what = $sformatf("clear with its setup phase %0d pclk cycles after both resets start", setup_offset);
      set_sof_error(what);
      apb_waits_allowed = 1'b1;
      align_pclk();
      fork
        begin
          repeat (2 + setup_offset) @(posedge pclk);
          apb_access(1'b1, ADDR_STATUS, SOF_ERROR_BIT, read_data, error, waits, 1'b1);
        end
        begin
          repeat (2) @(posedge pclk);
          presetn <= 1'b0;
          repeat (APB_RESET_CYCLES) @(posedge pclk);
          presetn <= 1'b1;
        end
        begin
          repeat (2) @(posedge pclk);
          @(posedge clk);
          rst_n <= 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          rst_n <= 1'b1;
        end
      join
      if (error !== 1'b0 || read_data !== 32'h0)
        fail($sformatf("%s: pslverr %b, read data 0x%08h", what, error, read_data));
      wait_configured(what, taken);
      apb_waits_allowed = 1'b0;
      read_status_at(CLEAR_STATUS_AGE + 2, status);
      if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h after both resets", what, status));
      repeat (20) @(posedge pclk);
      apb_read(ADDR_STATUS, status);
      if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h 20 pclk cycles later", what, status));
    end
    set_sof_error("after both resets");
    status_write(SOF_ERROR_BIT, "after both resets", 1'b1);
    read_status_at(CLEAR_STATUS_AGE, status);
    if (status[2] !== 1'b0) fail($sformatf("clear after both resets: STATUS 0x%08h", status));
  endtask

  task automatic test_sof_clear_resets();
    watchdog_cycles = 400000;
    ready_mode = READY_ALWAYS;
    check_clear_inside_core_reset();
    check_clear_across_core_release();
    check_clear_around_apb_reset();
    check_clear_both_resets();
    report_clear_probe();
  endtask

  // STATUS across core resets
  localparam int STATUS_PHASES = 32;
  localparam int STATUS_ZERO_EDGE = 3;
  localparam int STATUS_READS_BEFORE = 2;
  localparam int STATUS_READS_AFTER = 4;
  localparam int STATUS_SEARCH_LIMIT = 400;
  localparam int STATUS_EDGES_SHOWN = 12;
  localparam logic [31:0] STATUS_PICTURE_DISCARD = 32'h0001_0006;
  localparam logic [31:0] STATUS_CORE_FIELDS = 32'hffff_0004;

  realtime clk_period_seen = 0.0;
  realtime clk_last_edge = 0.0;
  realtime pclk_period_seen = 0.0;
  realtime pclk_last_edge = 0.0;
  logic rst_n_sampled = 1'b0;
  realtime core_fall_time = 0.0;
  int core_fall_edges = 0;
  realtime rst_n_fall_time = 0.0;
  realtime rst_n_rise_time = 0.0;
  realtime status_setup_time = 0.0;
  int status_setup_edges = 0;
  int status_reads [STATUS_EDGES_SHOWN + 1];
  int status_reads_set [STATUS_EDGES_SHOWN + 1];

  // The core's synchronizer takes rst_n low at clk edge 0 and its output falls at edge 1. The
  // time of edge 1 is set at edge 0, so that a pclk edge at the same time as edge 1 is counted
  // the same way whichever always block runs first.
  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_last_edge;
    clk_last_edge = $realtime;
    if (pin_rst_n === 1'b0 && rst_n_sampled === 1'b1) begin
      core_fall_time = $realtime + clk_period_seen;
      core_fall_edges = 0;
    end
    rst_n_sampled = pin_rst_n;
  end

  // pclk edges after that fall, and the edge that ends each setup phase
  always @(posedge pclk) begin
    pclk_period_seen = $realtime - pclk_last_edge;
    pclk_last_edge = $realtime;
    if ($realtime > core_fall_time) core_fall_edges++;
    if (pin_psel === 1'b1 && pin_penable === 1'b0) begin
      status_setup_time = $realtime;
      status_setup_edges = core_fall_edges;
    end
  end

  always @(negedge rst_n) rst_n_fall_time = $realtime;
  always @(posedge rst_n) rst_n_rise_time = $realtime;

  // time from this pclk edge to the next clk edge, in steps of the clk period
  function automatic int status_phase();
    realtime ahead;
    int phase;
    ahead = clk_edge_time + clk_period_seen - $realtime;
    phase = $rtoi(ahead / clk_period_seen * STATUS_PHASES);
    if (phase < 0) phase = 0;
    return phase % STATUS_PHASES;
  endfunction

  function automatic int clk_edges_per_pclk();
    return $rtoi(pclk_period_seen / clk_period_seen);
  endfunction

  // Checks the last STATUS read against a core reset that started at time start, and returns
  // the pclk edge after the synchronized reset fell at which the read's setup phase ended, or
  // -1 if it ended before rst_n fell. From edge 3 on, SOF_ERROR and PICTURES must read zero.
  // No beat is sent after the reset, so they stay zero after the first status transfer too.
  function automatic int status_check_read(input logic [31:0] status, input realtime start,
                                           input string what);
    int setup_edge;
    int shown;
    if (rst_n_fall_time < start || status_setup_time < rst_n_fall_time) begin
      if (status !== STATUS_PICTURE_DISCARD)
        fail($sformatf("%s: STATUS read set up before rst_n fell gives 0x%08h, expected 0x%08h", what,
                       status, STATUS_PICTURE_DISCARD));
      return -1;
    end
    setup_edge = status_setup_time > core_fall_time ? status_setup_edges : 0;
    shown = setup_edge < STATUS_EDGES_SHOWN ? setup_edge : STATUS_EDGES_SHOWN;
    status_reads[shown]++;
    if ((status & STATUS_CORE_FIELDS) !== 32'h0) status_reads_set[shown]++;
    if (setup_edge >= STATUS_ZERO_EDGE) begin
      if ((status & STATUS_CORE_FIELDS) !== 32'h0 || status[15:3] !== 13'd0)
        fail($sformatf("%s: STATUS read set up at pclk edge %0d after the synchronized core reset fell gives 0x%08h, expected SOF_ERROR and PICTURES zero",
                       what, setup_edge, status));
    end else if ((status[31:16] !== 16'd0 && status[31:16] !== STATUS_PICTURE_DISCARD[31:16]) ||
                 status[15:3] !== 13'd0) begin
      fail($sformatf("%s: STATUS read set up at pclk edge %0d after the synchronized core reset fell gives 0x%08h, expected the fields of 0x%08h or zero",
                     what, setup_edge, status, STATUS_PICTURE_DISCARD));
    end
    return setup_edge;
  endfunction

  task automatic status_load_picture();
    load_case("single");
    if (picture_records_mem[0] != 1) begin
      fail("picture 0 of case single is not a single block");
      finish_bench();
    end
    program_config(picture_config(0));
    commit_config("configuration of a single block");
    ready_mode = READY_ALWAYS;
    status_reads = '{default: 0};
    status_reads_set = '{default: 0};
  endtask

  // Sends picture 0 of single and then a discarded beat, and returns on a pclk edge after the
  // read that shows both in STATUS.
  task automatic status_set_fields(input string what);
    logic [31:0] status;
    int polls;
    expect_clear();
    expect_records(picture_record_first[0], picture_records_mem[0]);
    stream_beats(picture_beat_first[0], picture_beats_mem[0], 0, -1);
    send_discard(what);
    wait_records(picture_records_mem[0], picture_records_mem[0] * 400 + 10000, what);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
      polls++;
    end while (status !== STATUS_PICTURE_DISCARD && polls < 2 * STATUS_AGE);
    if (status !== STATUS_PICTURE_DISCARD)
      fail($sformatf("%s: STATUS reads 0x%08h after the picture and a discarded beat, expected 0x%08h", what,
                     status, STATUS_PICTURE_DISCARD));
  endtask

  function automatic string status_edge_counts();
    string counts;
    counts = "";
    for (int e = 0; e < STATUS_EDGES_SHOWN; e++)
      if (status_reads[e] != 0) counts = {counts, $sformatf(" %0d:%0d/%0d", e, status_reads_set[e], status_reads[e])};
    if (status_reads[STATUS_EDGES_SHOWN] != 0)
      counts = {counts, $sformatf(" %0d or later:%0d/%0d", STATUS_EDGES_SHOWN, status_reads_set[STATUS_EDGES_SHOWN],
                                  status_reads[STATUS_EDGES_SHOWN])};
    return counts;
  endfunction

  // Back-to-back STATUS reads across rst_n at its minimum length. Each phase of pclk against
  // clk gets two resets, driven at the same clk edge after a pclk edge of that phase, one with
  // the reads going on from that pclk edge and one from the next. One of the two then has a
  // setup phase that ends at the third pclk edge after the synchronized reset fell, wherever
  // that edge lies.
  task automatic test_status_reset_sweep();
    bit [1:0] tried [STATUS_PHASES];
    int third_edge [STATUS_PHASES];
    logic [31:0] status;
    realtime start;
    int remaining;
    int resets;
    int reads;
    int reads_before;
    int reads_zero;
    int phase;
    int offset;
    int searched;
    int setup_edge;
    string what;
    tried = '{default: 2'b00};
    third_edge = '{default: 0};
    watchdog_cycles = cycle + 400000;
    status_load_picture();
    remaining = 2 * STATUS_PHASES;
    resets = 0;
    reads = 0;
    reads_before = 0;
    reads_zero = 0;

    while (remaining > 0 && resets < 4 * STATUS_PHASES) begin
      what = $sformatf("STATUS across core reset %0d", resets);
      status_set_fields(what);

      // reads until a phase with a reset still to do
      searched = 0;
      phase = status_phase();
      while ((searched < STATUS_READS_BEFORE || tried[phase] == 2'b11) && searched < STATUS_SEARCH_LIMIT) begin
        apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
        void'(status_check_read(status, $realtime, what));
        searched++;
        phase = status_phase();
      end
      reads += searched;
      reads_before += searched;
      if (tried[phase] == 2'b11) begin
        fail($sformatf("%s: no phase of pclk against clk with a reset still to do after %0d reads", what, searched));
        break;
      end
      offset = tried[phase][0] ? 1 : 0;
      tried[phase][offset] = 1'b1;
      remaining--;
      what = $sformatf("%s (phase %0d of %0d, reads from the %0s pclk edge)", what, phase, STATUS_PHASES,
                       offset != 0 ? "next" : "same");

      start = $realtime;
      fork
        begin
          repeat (phase % clk_edges_per_pclk()) @(posedge clk);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          int after;
          after = 0;
          if (offset != 0) @(posedge pclk);
          while (after < STATUS_READS_AFTER) begin
            apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
            setup_edge = status_check_read(status, start, what);
            reads++;
            if (setup_edge < 0) reads_before++;
            if (setup_edge == STATUS_ZERO_EDGE) third_edge[phase]++;
            if (setup_edge >= STATUS_ZERO_EDGE) reads_zero++;
            if (rst_n_rise_time > start && status_setup_time > rst_n_rise_time) after++;
          end
        end
      join
      resets++;
    end

    for (int p = 0; p < STATUS_PHASES; p++)
      if (third_edge[p] == 0)
        fail($sformatf("no STATUS read set up at pclk edge %0d after the synchronized core reset fell at phase %0d",
                       STATUS_ZERO_EDGE, p));
    $display("STATUS across core resets: %0d resets of %0d clk cycles at %0d phases of pclk against clk, %0d reads, %0d before rst_n fell, %0d from pclk edge %0d on",
             resets, CORE_RESET_CYCLES, STATUS_PHASES, reads, reads_before, reads_zero, STATUS_ZERO_EDGE);
    $display("STATUS reads with SOF_ERROR or PICTURES set, by pclk edge after the synchronized core reset fell:%s",
             status_edge_counts());
  endtask

  // One STATUS read whose setup phase ends at the first pclk edge after rst_n rises, with rst_n
  // at its minimum length, once at each phase of pclk against clk.
  task automatic test_status_first_read();
    bit tried [STATUS_PHASES];
    int at_edge [STATUS_EDGES_SHOWN + 1];
    logic [31:0] status;
    realtime start;
    realtime release_time;
    int remaining;
    int resets;
    int phase;
    int searched;
    int setup_edge;
    string what;
    string counts;
    tried = '{default: 1'b0};
    at_edge = '{default: 0};
    watchdog_cycles = cycle + 300000;
    status_load_picture();
    remaining = STATUS_PHASES;
    resets = 0;

    while (remaining > 0 && resets < 2 * STATUS_PHASES) begin
      what = $sformatf("first STATUS read after core reset %0d", resets);
      status_set_fields(what);
      searched = 0;
      while (tried[status_phase()] && searched < 2 * STATUS_SEARCH_LIMIT) begin
        @(posedge pclk);
        searched++;
      end
      phase = status_phase();
      if (tried[phase]) begin
        fail($sformatf("%s: no phase of pclk against clk with a reset still to do after %0d pclk cycles", what,
                       searched));
        break;
      end
      tried[phase] = 1'b1;
      remaining--;
      what = $sformatf("%s (phase %0d of %0d)", what, phase, STATUS_PHASES);

      // read set up at the last pclk edge before the release
      start = $realtime;
      fork
        begin
          repeat (phase % clk_edges_per_pclk()) @(posedge clk);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          do @(posedge pclk); while (rst_n_fall_time < start);
          release_time = rst_n_fall_time + CORE_RESET_CYCLES * clk_period_seen;
          while ($realtime + pclk_period_seen <= release_time) @(posedge pclk);
          apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
          if (!(status_setup_time > rst_n_rise_time && status_setup_time - pclk_period_seen <= rst_n_rise_time))
            fail($sformatf("%s: setup phase ends at %0.3f ns, not at the first pclk edge after rst_n rose at %0.3f ns",
                           what, status_setup_time, rst_n_rise_time));
          setup_edge = status_check_read(status, start, what);
          at_edge[setup_edge < 0 ? 0 : setup_edge < STATUS_EDGES_SHOWN ? setup_edge : STATUS_EDGES_SHOWN]++;
        end
      join
      resets++;
    end

    counts = "";
    for (int e = 0; e <= STATUS_EDGES_SHOWN; e++)
      if (at_edge[e] != 0) counts = {counts, $sformatf(" %0d:%0d", e, at_edge[e])};
    $display("first STATUS read after rst_n: %0d resets of %0d clk cycles at %0d phases of pclk against clk, reads by pclk edge after the synchronized reset fell:%s",
             resets, CORE_RESET_CYCLES, STATUS_PHASES, counts);
    $display("STATUS reads with SOF_ERROR or PICTURES set, by pclk edge after the synchronized core reset fell:%s",
             status_edge_counts());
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
    if (test_name != "workload") read_lanes();
    case (test_name)
      "workload": test_workload();
      "b2b", "edges", "clamp", "wide": test_case(test_name);
      "sustained": test_sustained();
      "single": begin
        test_case(test_name);
        test_spacing(picture_count);
        test_phase();
      end
      "backpressure": begin
        test_backpressure();
        test_idle();
      end
      "idle": test_idle();
      "reset_core": begin
        test_reset_core();
        test_reset_traffic();
        test_status_first_read();
      end
      "reset_traffic": test_reset_traffic();
      "reset_apb": test_reset_apb();
      "reset_sweep": begin
        test_reset_sweep();
        test_status_reset_sweep();
      end
      "apb": test_apb();
      "sof_clear": test_sof_clear();
      "sof_clear_resets": test_sof_clear_resets();
      "sof_clear_all": begin
        test_sof_clear();
        test_sof_clear_resets();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
