diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -23,6 +23,7 @@
 
   output cfg_t        cfg_regs,
   output logic        commit,
+  output logic        status_clear,
 
   input  logic        status_busy,
   input  logic        status_configured,
@@ -62,6 +63,7 @@
   logic read_only;
   logic mapped;
   logic error;
+  logic status_write;
 
   logic write_pic_size;
   logic write_lambda;
@@ -101,6 +103,9 @@
   assign read_only = sel_id | sel_status;
   assign mapped = read_only | sel_ctrl | sel_pic_size | sel_lambda | sel_discount | sel_filter0 | sel_filter1 | sel_filter2;
   assign error = !mapped | (pwrite & read_only);
+  // STATUS takes writes from release 1.1 (ECO 1): bit 2 clears SOF_ERROR,
+  // and no write to STATUS is an error. Its read data stay zero.
+  assign status_write = pwrite & sel_status;
 
   // access phase
   assign pready = prst_n;
@@ -108,6 +113,7 @@
   assign write = access & pwrite;
 
   assign commit = write & sel_ctrl & pwdata[0];
+  assign status_clear = write & sel_status & pwdata[2];
 
   // Every gate is also opened by the reset, which acts only on a clock edge.
   assign write_pic_size = !prst_n | (write & sel_pic_size);
@@ -252,7 +258,7 @@
   always_ff @(posedge pclk) begin
     if (psel) begin
       prdata <= read_value;
-      pslverr <= error;
+      pslverr <= error & !status_write;
     end else begin
       prdata <= '0;
       pslverr <= 1'b0;
diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -12,6 +12,7 @@
   input  logic        prst_n,
   input  cfg_t        cfg_regs,
   input  logic        commit,
+  input  logic        status_clear,
   output logic        status_busy,
   output logic        status_configured,
   output logic        status_sof_error,
@@ -22,6 +23,7 @@
   output cfg_t        cfg_pending,
   output logic        cfg_valid,
   input  logic        sof_error,
+  output logic        sof_clear,
   input  logic        picture_done
 );
 
@@ -55,6 +57,12 @@
   logic [15:0] status_snapshot_pictures;
   logic status_start;
 
+  // clear of SOF_ERROR (release 1.1, ECO 1): a one-pclk-cycle pulse,
+  // synchronized into clk, whose rising edge clears the flag in ingest
+  logic clear_request;
+  logic clear_request_sync;
+  logic clear_request_seen;
+
   // pclk side of the status crossing
   logic status_request_sync;
   logic status_acknowledge;
@@ -138,6 +146,33 @@
     end
   end
 
+  // clear of SOF_ERROR: the pulse lasts one pclk cycle whatever follows,
+  // and two writes are at least two pclk cycles apart
+  always_ff @(posedge pclk) begin
+    if (!prst_n) begin
+      clear_request <= 1'b0;
+    end else begin
+      clear_request <= status_clear;
+    end
+  end
+
+  sync_cell u_sync_clear_request (
+    .clk  (clk),
+    .rst_n(rst_n),
+    .d    (clear_request),
+    .q    (clear_request_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_request_seen <= 1'b0;
+    end else begin
+      clear_request_seen <= clear_request_sync;
+    end
+  end
+
+  assign sof_clear = clear_request_sync & !clear_request_seen;
+
   // status counters
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/rmd_top.sv b/rtl/rmd_top.sv
--- a/rtl/rmd_top.sv
+++ b/rtl/rmd_top.sv
@@ -63,6 +63,8 @@
   logic        status_busy;
   logic        status_configured;
   logic        status_sof_error;
+  logic        status_clear;
+  logic        sof_clear;
   logic [15:0] status_pictures;
   cfg_t        cfg_pending;
   logic        cfg_valid;
@@ -85,6 +87,7 @@
     .pslverr           (pslverr),
     .cfg_regs          (cfg_regs),
     .commit            (commit),
+    .status_clear      (status_clear),
     .status_busy       (status_busy),
     .status_configured (status_configured),
     .status_sof_error  (status_sof_error),
@@ -96,6 +99,7 @@
     .prst_n            (apb_rst_n),
     .cfg_regs          (cfg_regs),
     .commit            (commit),
+    .status_clear      (status_clear),
     .status_busy       (status_busy),
     .status_configured (status_configured),
     .status_sof_error  (status_sof_error),
@@ -105,6 +109,7 @@
     .cfg_pending       (cfg_pending),
     .cfg_valid         (cfg_valid),
     .sof_error         (sof_error),
+    .sof_clear         (sof_clear),
     .picture_done      (picture_done)
   );
 
@@ -137,6 +142,7 @@
     .cfg_pending    (cfg_pending),
     .cfg_valid      (cfg_valid),
     .sof_error      (sof_error),
+    .sof_clear      (sof_clear),
     .tb0_ce         (tb0_ce),
     .tb0_we         (tb0_we),
     .tb0_addr       (tb0_addr),
diff -ruN a/rtl/tile_ingest.sv b/rtl/tile_ingest.sv
--- a/rtl/tile_ingest.sv
+++ b/rtl/tile_ingest.sv
@@ -20,6 +20,7 @@
   input  cfg_t         cfg_pending,
   input  logic         cfg_valid,
   output logic         sof_error,
+  input  logic         sof_clear,
 
   output logic         tb0_ce,
   output logic         tb0_we,
@@ -117,6 +118,9 @@
       sof_error <= 1'b0;
     end else if (accept & (in_picture ? src_sof : ~src_sof)) begin
       sof_error <= 1'b1;
+    end else if (sof_clear) begin
+      // a clear from STATUS (release 1.1); a discard in the same cycle wins
+      sof_error <= 1'b0;
     end
   end
 
diff -ruN a/tb/rmd_tb.sv b/tb/rmd_tb.sv
--- a/tb/rmd_tb.sv
+++ b/tb/rmd_tb.sv
@@ -1396,8 +1396,9 @@
       apb_read(holes[i], value, 1'b1);
       if (value !== 32'h0) fail($sformatf("unmapped address 0x%03h reads 0x%08h", holes[i], value));
     end
-    apb_write(ADDR_ID, 32'h0, 1'b1);
-    apb_write(ADDR_STATUS, 32'hffff_ffff, 1'b1);
+    write_checked(ADDR_ID, 32'h0, 1'b1, "ID written");
+    status_write(32'hffff_ffff, "STATUS written with all ones");
+    status_write(32'h0, "STATUS written with zero");
     apb_read(ADDR_ID, value);
     if (value[31:16] !== 16'h524d) fail($sformatf("ID reads 0x%08h after a write", value));
     apb_check(ADDR_STATUS, 32'h2, "STATUS after writes to read-only registers");
@@ -1467,6 +1468,657 @@
     wait_quiet(200);
   endtask
 
+  // clear of STATUS.SOF_ERROR
+  localparam logic [31:0] SOF_ERROR_BIT = 32'h0000_0004;
+  localparam int CLEAR_EDGE = 3;
+  localparam int CLEAR_EDGE_LATEST = 4;
+  localparam int CLEAR_STATUS_AGE = 11;
+  localparam int CLEAR_AGE_TRIALS = 48;
+  localparam int CLEAR_AGE_LAST = CLEAR_STATUS_AGE + 3;
+  localparam int CLEAR_ROUNDS = 6;
+  localparam int DISCARD_WAIT_LIMIT = 2000;
+  localparam logic [127:0] DISCARD_DATA = 128'h0f1e_2d3c_4b5a_6978_8796_a5b4_c3d2_e1f0;
+
+  int clear_accesses = 0;
+  longint beats_accepted = 0;
+  int clear_cleared_latest = 0;
+  int clear_set_earliest = 1000;
+  int clear_status_latest = 0;
+
+  // clears as the DUT samples them, counted at the pclk edge of the access phase
+  always @(posedge pclk) begin
+    if (pin_psel === 1'b1 && pin_penable === 1'b1 && pin_pwrite === 1'b1 && pready === 1'b1 &&
+        pin_paddr[11:2] == ADDR_STATUS[11:2] && pin_pwdata[2] === 1'b1)
+      clear_accesses++;
+  end
+
+  always @(posedge clk) begin
+    if (pin_src_valid === 1'b1 && src_ready === 1'b1) beats_accepted++;
+  end
+
+  // Reset values and width of the clear's pulse in config_sync. No port shows them, because
+  // the core reset also clears SOF_ERROR and no beat is accepted until long after a clear in
+  // flight has acted. Reading them reaches inside the design, so the check is compiled only
+  // with CLEAR_PROBE (make eco-broken), like the ranker's count.
+  longint clear_probe_apb_edges = 0;
+  longint clear_probe_core_edges = 0;
+
+`ifdef CLEAR_PROBE
+  bit clear_probe_apb_reset = 1'b0;
+  bit clear_probe_request = 1'b0;
+  bit clear_probe_core_reset = 1'b0;
+
+  always @(posedge pclk) begin
+    if (clear_probe_apb_reset) begin
+      clear_probe_apb_edges++;
+      if (dut.u_config_sync.clear_request !== 1'b0)
+        fail($sformatf("clear_request %b after a pclk edge in the APB reset", dut.u_config_sync.clear_request));
+    end
+    if (clear_probe_request && dut.u_config_sync.clear_request === 1'b1)
+      fail("clear_request high for more than one pclk cycle");
+    clear_probe_apb_reset = (dut.u_config_sync.prst_n === 1'b0);
+    clear_probe_request = (dut.u_config_sync.clear_request === 1'b1);
+  end
+
+  always @(posedge clk) begin
+    if (clear_probe_core_reset) begin
+      clear_probe_core_edges++;
+      if ({dut.u_config_sync.clear_request_sync, dut.u_config_sync.clear_request_seen,
+           dut.u_config_sync.sof_clear} !== 3'b000)
+        fail($sformatf("clear path %b%b, sof_clear %b after a clk edge in the core reset",
+                       dut.u_config_sync.clear_request_sync, dut.u_config_sync.clear_request_seen,
+                       dut.u_config_sync.sof_clear));
+    end
+    clear_probe_core_reset = (dut.u_config_sync.rst_n === 1'b0);
+  end
+`endif
+
+  task automatic report_clear_probe();
+`ifdef CLEAR_PROBE
+    $display("clear path checked at %0d pclk edges in the APB reset and %0d clk edges in the core reset",
+             clear_probe_apb_edges, clear_probe_core_edges);
+    if (clear_probe_apb_edges == 0 || clear_probe_core_edges == 0)
+      fail("the clear path was never seen in reset");
+`else
+    $display("clear path not checked: the bench was built without CLEAR_PROBE");
+`endif
+  endtask
+
+  task automatic write_checked(input logic [11:0] address, input logic [31:0] write_data,
+                               input bit expect_error, input string what, input bit aligned = 1'b0);
+    logic [31:0] read_data;
+    logic error;
+    int waits;
+    apb_access(1'b1, address, write_data, read_data, error, waits, aligned);
+    if (error !== expect_error)
+      fail($sformatf("%s: write of 0x%08h to 0x%03h gave pslverr %b, expected %b", what, write_data,
+                     address, error, expect_error));
+    if (read_data !== 32'h0)
+      fail($sformatf("%s: write to 0x%03h returned read data 0x%08h", what, address, read_data));
+    if (waits != 0 && !apb_waits_allowed)
+      fail($sformatf("%s: write to 0x%03h took %0d wait states", what, address, waits));
+  endtask
+
+  task automatic status_write(input logic [31:0] write_data, input string what, input bit aligned = 1'b0);
+    write_checked(ADDR_STATUS, write_data, 1'b0, what, aligned);
+  endtask
+
+  // Reads STATUS until SOF_ERROR reads as expected; the fields of the core lag by up to
+  // STATUS_AGE pclk cycles.
+  task automatic wait_sof_error(input logic expected_flag, input string what);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      apb_read(ADDR_STATUS, status);
+      polls++;
+    end while (status[2] !== expected_flag && polls < 12);
+    if (status[2] !== expected_flag)
+      fail($sformatf("%s: STATUS 0x%08h, SOF_ERROR never reads %b", what, status, expected_flag));
+  endtask
+
+  // one discarded beat, held until accepted
+  task automatic send_discard(input string what);
+    int waited;
+    waited = 0;
+    align_clk();
+    src_valid <= 1'b1;
+    src_sof <= 1'b0;
+    src_data <= DISCARD_DATA;
+    do begin
+      @(posedge clk);
+      waited++;
+    end while (src_ready !== 1'b1 && waited < DISCARD_WAIT_LIMIT);
+    if (src_ready !== 1'b1) fail($sformatf("%s: discarded beat not accepted in %0d cycles", what, waited));
+    src_valid <= 1'b0;
+  endtask
+
+  task automatic set_sof_error(input string what);
+    send_discard(what);
+    wait_sof_error(1'b1, {what, ", after a discarded beat"});
+  endtask
+
+  // Offers a discarded beat so that it is accepted at clk edge edge_index after the access
+  // phase of clear number ordinal. Must start before that access phase.
+  task automatic discard_at_edge(input int ordinal, input int edge_index, input string what);
+    int index;
+    index = 0;
+    align_clk();
+    while (index < edge_index - 1) begin
+      @(posedge clk);
+      if (clear_accesses >= ordinal) index++;
+    end
+    src_valid <= 1'b1;
+    src_sof <= 1'b0;
+    src_data <= DISCARD_DATA;
+    @(posedge clk);
+    if (src_ready !== 1'b1)
+      fail($sformatf("%s: beat not accepted at clk edge %0d after the clear", what, edge_index));
+    src_valid <= 1'b0;
+  endtask
+
+  // STATUS read whose access phase is offset pclk cycles after the edge the caller stands on
+  task automatic read_status_at(input int offset, output logic [31:0] status);
+    repeat (offset - 2) @(posedge pclk);
+    apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
+  endtask
+
+  // One clear against one discarded beat at a random clock phase. Returns SOF_ERROR as read
+  // CLEAR_STATUS_AGE pclk cycles after the clear, and checks that it holds 10 cycles later.
+  task automatic clear_against_discard(input int edge_index, output logic flag, input string what);
+    logic [31:0] status;
+    logic [31:0] later;
+    int base;
+    set_sof_error(what);
+    repeat (random_below(38)) @(posedge pclk);
+    align_clk();
+    base = clear_accesses;
+    fork
+      begin
+        status_write(SOF_ERROR_BIT, what, 1'b1);
+        read_status_at(CLEAR_STATUS_AGE, status);
+      end
+      discard_at_edge(base + 1, edge_index, what);
+    join
+    flag = status[2];
+    read_status_at(10, later);
+    if (later[2] !== flag)
+      fail($sformatf("%s: SOF_ERROR reads %b %0d pclk cycles after the clear and %b 10 cycles later",
+                     what, flag, CLEAR_STATUS_AGE, later[2]));
+    if (clear_accesses != base + 1)
+      fail($sformatf("%s: %0d clears seen at the pins, expected 1", what, clear_accesses - base));
+  endtask
+
+  // discards at the edges around the clear, at several phases
+  task automatic check_clear_edges();
+    logic flag;
+    string what;
+    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
+      for (int edge_index = CLEAR_EDGE - 1; edge_index <= CLEAR_EDGE_LATEST + 1; edge_index++) begin
+        what = $sformatf("discard at clk edge %0d after the clear, round %0d", edge_index, round);
+        clear_against_discard(edge_index, flag, what);
+        if (flag === 1'b0 && edge_index > clear_cleared_latest) clear_cleared_latest = edge_index;
+        if (flag === 1'b1 && edge_index < clear_set_earliest) clear_set_earliest = edge_index;
+        if (flag !== (edge_index >= CLEAR_EDGE))
+          fail($sformatf("%s: SOF_ERROR reads %b, expected %b (clear at edge %0d, setting wins)", what,
+                         flag, edge_index >= CLEAR_EDGE, CLEAR_EDGE));
+      end
+    end
+    $display("clear latency: discards at clk edge %0d or earlier cleared, at edge %0d or later kept",
+             clear_cleared_latest, clear_set_earliest);
+    if (clear_set_earliest != clear_cleared_latest + 1)
+      fail("the clear does not act at one consistent clk edge");
+    else
+      $display("FIGURE clear_latency_clk_edges %0d", clear_set_earliest);
+    if (clear_cleared_latest >= CLEAR_EDGE_LATEST)
+      fail($sformatf("a discard at clk edge %0d was still cleared, beyond the bound of edge %0d",
+                     clear_cleared_latest, CLEAR_EDGE_LATEST));
+    if (clear_set_earliest < CLEAR_EDGE)
+      fail($sformatf("a discard at clk edge %0d survived the clear, which must act at edge %0d or %0d",
+                     clear_set_earliest, CLEAR_EDGE, CLEAR_EDGE_LATEST));
+  endtask
+
+  // STATUS after a clear at one pclk cycle of resolution. A read takes two pclk cycles, so each
+  // trial reads every two cycles and odd trials start one cycle later, and together they read
+  // at every offset from 2 to CLEAR_AGE_LAST. The random wait moves each clear against the
+  // status handshake, and pclk drifts against clk from one trial to the next.
+  task automatic check_clear_status_age();
+    logic [31:0] status;
+    int reads [CLEAR_AGE_LAST + 1];
+    int flag_kept [CLEAR_AGE_LAST + 1];
+    bit cleared;
+    int offset;
+    string what;
+    string counts;
+    reads = '{default: 0};
+    flag_kept = '{default: 0};
+    for (int trial = 0; trial < CLEAR_AGE_TRIALS; trial++) begin
+      what = $sformatf("STATUS after a clear, trial %0d", trial);
+      set_sof_error(what);
+      repeat (random_below(8)) @(posedge pclk);
+      status_write(SOF_ERROR_BIT, what, 1'b1);
+      offset = 2 + trial % 2;
+      repeat (offset - 2) @(posedge pclk);
+      cleared = 1'b0;
+      while (offset <= CLEAR_AGE_LAST) begin
+        apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
+        reads[offset]++;
+        if (status[2] !== 1'b0) begin
+          flag_kept[offset]++;
+          if (cleared)
+            fail($sformatf("%s: SOF_ERROR reads 1 again %0d pclk cycles after the clear", what, offset));
+          else if (offset >= CLEAR_STATUS_AGE)
+            fail($sformatf("%s: SOF_ERROR still reads 1 %0d pclk cycles after the clear", what, offset));
+        end else begin
+          cleared = 1'b1;
+        end
+        offset += 2;
+      end
+    end
+
+    // first offset from which every read showed the clear
+    clear_status_latest = 2;
+    counts = "";
+    for (int age = 2; age <= CLEAR_AGE_LAST; age++) begin
+      if (reads[age] == 0) fail($sformatf("no STATUS read %0d pclk cycles after a clear", age));
+      if (flag_kept[age] != 0) clear_status_latest = age + 1;
+      counts = {counts, $sformatf(" %0d:%0d/%0d", age, flag_kept[age], reads[age])};
+    end
+    $display("STATUS reads still showing SOF_ERROR, by pclk cycles after the clear:%s", counts);
+    $display("every STATUS read from %0d pclk cycles after the write showed the clear (bound %0d)",
+             clear_status_latest, CLEAR_STATUS_AGE);
+    $display("FIGURE clear_status_pclk_cycles %0d", clear_status_latest);
+  endtask
+
+  // two clears two pclk cycles apart, with a discard between them and one near the second
+  task automatic check_second_clear();
+    logic [31:0] status;
+    logic [31:0] early;
+    int base;
+    string what;
+    for (int edge_index = CLEAR_EDGE - 1; edge_index <= CLEAR_EDGE; edge_index++) begin
+      what = $sformatf("clears back to back, discard at clk edge %0d after the second", edge_index);
+      set_sof_error(what);
+      repeat (random_below(38)) @(posedge pclk);
+      align_clk();
+      base = clear_accesses;
+      fork
+        begin
+          status_write(SOF_ERROR_BIT, {what, ", first"}, 1'b1);
+          status_write(SOF_ERROR_BIT, {what, ", second"}, 1'b1);
+          read_status_at(CLEAR_STATUS_AGE, status);
+        end
+        begin
+          discard_at_edge(base + 1, 6, {what, ", between the clears"});
+          discard_at_edge(base + 2, edge_index, what);
+        end
+      join
+      if (clear_accesses != base + 2)
+        fail($sformatf("%s: %0d clears seen at the pins, expected 2", what, clear_accesses - base));
+      if (status[2] !== (edge_index >= CLEAR_EDGE))
+        fail($sformatf("%s: SOF_ERROR reads %b, expected %b", what, status[2], edge_index >= CLEAR_EDGE));
+    end
+
+    // a second clear while STATUS still shows the flag from before the first
+    what = "second clear while STATUS still reads SOF_ERROR";
+    set_sof_error(what);
+    align_clk();
+    base = clear_accesses;
+    fork
+      begin
+        status_write(SOF_ERROR_BIT, {what, ", first"}, 1'b1);
+        apb_read(ADDR_STATUS, early, 1'b0, 1'b1);
+        status_write(SOF_ERROR_BIT, {what, ", second"}, 1'b1);
+        read_status_at(CLEAR_STATUS_AGE, status);
+      end
+      discard_at_edge(base + 1, 6, what);
+    join
+    $display("%s: STATUS read 0x%08h between the clears", what, early);
+    if (early[2] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h between the clears", what, early));
+    if (status[2] !== 1'b0)
+      fail($sformatf("%s: SOF_ERROR reads %b %0d pclk cycles after the second clear", what, status[2],
+                     CLEAR_STATUS_AGE));
+  endtask
+
+  // A clear and a commit close together. The reset case gives the records of its own
+  // configuration only, so that one is always the one expected in the core.
+  task automatic run_reset_picture(input string what);
+    int limit;
+    limit = picture_records_mem[0] * 400 + 10000;
+    expect_clear();
+    expect_records(0, picture_records_mem[0]);
+    stream_beats(0, picture_beats_mem[0], 0, 0);
+    wait_records(picture_records_mem[0], limit, what);
+    wait_quiet(200);
+  endtask
+
+  task automatic check_clear_and_commit();
+    logic [122:0] small_config;
+    logic [122:0] other_config;
+    logic [31:0] status;
+    int taken;
+    string what;
+    load_case("reset");
+    small_config = picture_config(0);
+    other_config = make_config(~small_config[122:58], small_config[57:38] + 20'd1111,
+                               small_config[37:18] + 20'd555, small_config[17:9] ^ 9'd1,
+                               small_config[8:0]);
+
+    // register writes without a commit, then a clear
+    what = "clear after writes without a commit";
+    program_config(small_config);
+    commit_config("configuration of the reset case");
+    program_config(other_config);
+    set_sof_error(what);
+    status_write(SOF_ERROR_BIT, what, 1'b1);
+    read_status_at(CLEAR_STATUS_AGE, status);
+    if (status[2:0] !== 3'b010)
+      fail($sformatf("%s: STATUS 0x%08h, expected CONFIGURED only", what, status));
+    run_reset_picture(what);
+    check_config_registers(other_config, what);
+
+    // commit two pclk cycles after a clear
+    what = "commit during a clear";
+    commit_config("other configuration");
+    program_config(small_config);
+    set_sof_error(what);
+    status_write(SOF_ERROR_BIT, what, 1'b1);
+    apb_write(ADDR_CTRL, 32'h1, 1'b0, 1'b1);
+    apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
+    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h, BUSY clear right after the commit", what, status));
+    read_status_at(CLEAR_STATUS_AGE - 4, status);
+    if (status[2] !== 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h %0d pclk cycles after the clear", what, status, CLEAR_STATUS_AGE));
+    wait_configured(what, taken);
+    run_reset_picture(what);
+
+    // clear two pclk cycles after a commit, while its snapshot is in transfer
+    what = "clear during a commit's transfer";
+    program_config(other_config);
+    commit_config("other configuration");
+    program_config(small_config);
+    set_sof_error(what);
+    apb_write(ADDR_CTRL, 32'h1, 1'b0, 1'b1);
+    status_write(SOF_ERROR_BIT, what, 1'b1);
+    apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
+    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h, BUSY clear during the transfer", what, status));
+    read_status_at(CLEAR_STATUS_AGE - 2, status);
+    if (status[2] !== 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h %0d pclk cycles after the clear", what, status, CLEAR_STATUS_AGE));
+    wait_configured(what, taken);
+    run_reset_picture(what);
+  endtask
+
+  // clears while a picture's beats arrive and while its records leave
+  task automatic check_clear_in_picture();
+    logic [31:0] status;
+    longint first_beat;
+    int limit;
+    int pictures_before;
+    load_case("reset");
+    program_config(picture_config(0));
+    commit_config("configuration of the reset case");
+    set_sof_error("before the picture");
+    apb_read(ADDR_STATUS, status);
+    pictures_before = status[31:16];
+    limit = picture_records_mem[0] * 400 + 10000;
+    expect_clear();
+    expect_records(0, picture_records_mem[0]);
+    first_beat = beats_accepted;
+    fork
+      stream_beats(0, picture_beats_mem[0], 30, 0);
+      begin
+        while (beats_accepted < first_beat + picture_beats_mem[0] / 2) @(posedge clk);
+        status_write(SOF_ERROR_BIT, "clear in mid-picture");
+        read_status_at(CLEAR_STATUS_AGE, status);
+        if (status[2] !== 1'b0)
+          fail($sformatf("STATUS 0x%08h %0d pclk cycles after a clear in mid-picture", status, CLEAR_STATUS_AGE));
+        while (received < picture_records_mem[0] / 2) @(posedge clk);
+        status_write(SOF_ERROR_BIT, "clear while the records leave");
+      end
+    join
+    if (beats_accepted != first_beat + picture_beats_mem[0])
+      fail("beats accepted during the picture do not match the beats sent");
+    wait_records(picture_records_mem[0], limit, "picture with clears");
+    wait_quiet(200);
+    check_pictures_count(pictures_before + 1, "after the picture with clears");
+    apb_read(ADDR_STATUS, status);
+    if (status[2] !== 1'b0)
+      fail($sformatf("STATUS 0x%08h after a picture with clears and no discarded beat", status));
+  endtask
+
+  // writes that must leave SOF_ERROR set
+  task automatic check_writes_without_clear();
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    logic [31:0] keep [5] = '{32'h0, 32'hffff_fffb, 32'h0000_0003, 32'hfffb_0000, 32'h0000_0008};
+    apb_check(ADDR_STATUS, 32'h2, "STATUS before any clear");
+    status_write(SOF_ERROR_BIT, "clear with SOF_ERROR at zero");
+    repeat (CLEAR_STATUS_AGE) @(posedge pclk);
+    apb_check(ADDR_STATUS, 32'h2, "STATUS after a clear with SOF_ERROR at zero");
+
+    set_sof_error("writes without a clear");
+    apb_read(ADDR_STATUS, status_before);
+    foreach (keep[i]) status_write(keep[i], "STATUS written with bit 2 at zero");
+    write_checked(ADDR_ID, SOF_ERROR_BIT, 1'b1, "ID written with bit 2");
+    apb_write(ADDR_CTRL, SOF_ERROR_BIT);
+    write_checked(ADDR_STATUS | 12'h3, SOF_ERROR_BIT, 1'b0, "STATUS written at an unaligned address", 1'b1);
+    repeat (CLEAR_STATUS_AGE) @(posedge pclk);
+    apb_read(ADDR_STATUS, status_after);
+    if (status_before[2] !== 1'b1 || status_after !== (status_before & ~SOF_ERROR_BIT))
+      fail($sformatf("STATUS 0x%08h before writes without a clear and one clear, 0x%08h after", status_before, status_after));
+    set_sof_error("writes without a clear");
+    repeat (CLEAR_STATUS_AGE) @(posedge pclk);
+    apb_read(ADDR_STATUS, status_before);
+    foreach (keep[i]) status_write(keep[i], "STATUS written with bit 2 at zero");
+    apb_write(ADDR_CTRL, SOF_ERROR_BIT);
+    repeat (CLEAR_STATUS_AGE) @(posedge pclk);
+    apb_read(ADDR_STATUS, status_after);
+    if (status_after !== status_before)
+      fail($sformatf("STATUS 0x%08h before writes with bit 2 at zero, 0x%08h after", status_before, status_after));
+  endtask
+
+  task automatic test_sof_clear();
+    watchdog_cycles = 400000;
+    ready_mode = READY_ALWAYS;
+    check_writes_without_clear();
+    check_clear_edges();
+    check_clear_status_age();
+    check_second_clear();
+    check_clear_and_commit();
+    check_clear_in_picture();
+    report_clear_probe();
+  endtask
+
+  // rst_n held long, with a clear wholly inside it
+  task automatic check_clear_inside_core_reset();
+    logic [31:0] status;
+    string what;
+    what = "clear inside a core reset";
+    set_sof_error(what);
+    align_clk();
+    rst_n <= 1'b0;
+    repeat (8) @(posedge pclk);
+    apb_read(ADDR_STATUS, status);
+    if (status[2:1] !== 2'b00)
+      fail($sformatf("%s: STATUS 0x%08h during the core reset, expected SOF_ERROR and CONFIGURED zero", what,
+                     status));
+    status_write(SOF_ERROR_BIT, what, 1'b1);
+    repeat (4) @(posedge pclk);
+    @(posedge clk);
+    rst_n <= 1'b1;
+    send_discard(what);
+    wait_sof_error(1'b1, {what, ", then a discarded beat"});
+  endtask
+
+  // rst_n released at clk edge release_edge after the access phase of a clear, so that the
+  // pulse spans edge 2 of the release or ends before it
+  task automatic check_clear_across_core_release();
+    logic [31:0] status;
+    int base;
+    int index;
+    int taken;
+    string what;
+    for (int release_edge = 1; release_edge <= 12; release_edge++) begin
+      for (int discard = 0; discard < 2; discard++) begin
+        what = $sformatf("clear with rst_n released at clk edge %0d after it%s", release_edge,
+                         discard != 0 ? ", discarded beat from the release" : "");
+        set_sof_error(what);
+        align_clk();
+        rst_n <= 1'b0;
+        repeat (CORE_RESET_CYCLES + random_below(10)) @(posedge clk);
+        base = clear_accesses;
+        fork
+          status_write(SOF_ERROR_BIT, what, 1'b1);
+          begin
+            index = 0;
+            while (index < release_edge) begin
+              @(posedge clk);
+              if (clear_accesses > base) index++;
+            end
+            rst_n <= 1'b1;
+            if (discard != 0) send_discard(what);
+          end
+        join
+        if (discard != 0) begin
+          wait_sof_error(1'b1, what);
+        end else begin
+          // first accesses after the core reset
+          apb_read(ADDR_STATUS, status, 1'b0, 1'b1);
+          if (status[2] !== 1'b0)
+            fail($sformatf("%s: first STATUS read after the core reset gives 0x%08h", what, status));
+          status_write(SOF_ERROR_BIT, {what, ", first write after the core reset"}, 1'b1);
+          wait_configured(what, taken);
+          read_status_at(CLEAR_STATUS_AGE + 2, status);
+          if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h after the core reset", what, status));
+        end
+      end
+    end
+  endtask
+
+  // presetn driven low at pclk edge P + 2; a clear whose setup phase is at P + 2 + setup_offset
+  task automatic check_clear_around_apb_reset();
+    logic [31:0] status;
+    logic [31:0] read_data;
+    logic error;
+    int waits;
+    int taken;
+    string what;
+    for (int setup_offset = -2; setup_offset <= 4; setup_offset++) begin
+      what = $sformatf("clear with its setup phase %0d pclk cycles after presetn falls", setup_offset);
+      set_sof_error(what);
+      apb_waits_allowed = 1'b1;
+      align_pclk();
+      fork
+        begin
+          repeat (2 + setup_offset) @(posedge pclk);
+          apb_access(1'b1, ADDR_STATUS, SOF_ERROR_BIT, read_data, error, waits, 1'b1);
+        end
+        begin
+          repeat (2) @(posedge pclk);
+          presetn <= 1'b0;
+          repeat (APB_RESET_CYCLES) @(posedge pclk);
+          presetn <= 1'b1;
+        end
+      join
+      if (error !== 1'b0 || read_data !== 32'h0)
+        fail($sformatf("%s: pslverr %b, read data 0x%08h", what, error, read_data));
+      // An access phase at edge 1 of the reset still completes; later ones wait for its end.
+      if ((setup_offset <= 0) != (waits == 0))
+        fail($sformatf("%s: %0d wait states", what, waits));
+      wait_configured(what, taken);
+      apb_waits_allowed = 1'b0;
+      read_status_at(CLEAR_STATUS_AGE + 2, status);
+      if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h after the APB reset", what, status));
+    end
+
+    // no clear: the flag survives the APB reset and reads zero only until the first transfer
+    what = "APB reset without a clear";
+    set_sof_error(what);
+    apb_reset_checked(what);
+    apb_waits_allowed = 1'b1;
+    apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, waits, 1'b1);
+    apb_waits_allowed = 1'b0;
+    if (waits < 1 || error !== 1'b0 || status[2] !== 1'b0)
+      fail($sformatf("%s: first read gives STATUS 0x%08h after %0d wait states, pslverr %b", what, status,
+                     waits, error));
+    wait_sof_error(1'b1, what);
+    wait_configured(what, taken);
+
+    // first access after the APB reset is a clear
+    what = "clear as the first access after an APB reset";
+    apb_reset_checked(what);
+    apb_waits_allowed = 1'b1;
+    apb_access(1'b1, ADDR_STATUS, SOF_ERROR_BIT, read_data, error, waits, 1'b1);
+    if (waits < 1 || error !== 1'b0 || read_data !== 32'h0)
+      fail($sformatf("%s: %0d wait states, pslverr %b, read data 0x%08h", what, waits, error, read_data));
+    wait_configured(what, taken);
+    apb_waits_allowed = 1'b0;
+    read_status_at(CLEAR_STATUS_AGE + 2, status);
+    if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h", what, status));
+    repeat (20) @(posedge pclk);
+    apb_read(ADDR_STATUS, status);
+    if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h 20 pclk cycles later", what, status));
+  endtask
+
+  // both resets at their minimum lengths, with a clear around their start
+  task automatic check_clear_both_resets();
+    logic [31:0] status;
+    logic [31:0] read_data;
+    logic error;
+    int waits;
+    int taken;
+    string what;
+    for (int setup_offset = -2; setup_offset <= 1; setup_offset++) begin
+      what = $sformatf("clear with its setup phase %0d pclk cycles after both resets start", setup_offset);
+      set_sof_error(what);
+      apb_waits_allowed = 1'b1;
+      align_pclk();
+      fork
+        begin
+          repeat (2 + setup_offset) @(posedge pclk);
+          apb_access(1'b1, ADDR_STATUS, SOF_ERROR_BIT, read_data, error, waits, 1'b1);
+        end
+        begin
+          repeat (2) @(posedge pclk);
+          presetn <= 1'b0;
+          repeat (APB_RESET_CYCLES) @(posedge pclk);
+          presetn <= 1'b1;
+        end
+        begin
+          repeat (2) @(posedge pclk);
+          @(posedge clk);
+          rst_n <= 1'b0;
+          repeat (CORE_RESET_CYCLES) @(posedge clk);
+          rst_n <= 1'b1;
+        end
+      join
+      if (error !== 1'b0 || read_data !== 32'h0)
+        fail($sformatf("%s: pslverr %b, read data 0x%08h", what, error, read_data));
+      wait_configured(what, taken);
+      apb_waits_allowed = 1'b0;
+      read_status_at(CLEAR_STATUS_AGE + 2, status);
+      if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h after both resets", what, status));
+      repeat (20) @(posedge pclk);
+      apb_read(ADDR_STATUS, status);
+      if (status[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h 20 pclk cycles later", what, status));
+    end
+    set_sof_error("after both resets");
+    status_write(SOF_ERROR_BIT, "after both resets", 1'b1);
+    read_status_at(CLEAR_STATUS_AGE, status);
+    if (status[2] !== 1'b0) fail($sformatf("clear after both resets: STATUS 0x%08h", status));
+  endtask
+
+  task automatic test_sof_clear_resets();
+    watchdog_cycles = 400000;
+    ready_mode = READY_ALWAYS;
+    check_clear_inside_core_reset();
+    check_clear_across_core_release();
+    check_clear_around_apb_reset();
+    check_clear_both_resets();
+    report_clear_probe();
+  endtask
+
   // run selection
   initial begin
     int seed;
@@ -1493,6 +2145,12 @@
       "reset_apb": test_reset_apb();
       "reset_sweep": test_reset_sweep();
       "apb": test_apb();
+      "sof_clear": test_sof_clear();
+      "sof_clear_resets": test_sof_clear_resets();
+      "sof_clear_all": begin
+        test_sof_clear();
+        test_sof_clear_resets();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
