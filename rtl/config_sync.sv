// Moves the committed configuration from pclk to clk and the status back,
// each as a held snapshot under a four-phase request and acknowledge. A
// snapshot register has no reset and is loaded only while its handshake is
// idle, so a reset of either side can end a transfer early but never lets the
// receiver take a half-changed snapshot. The core asks for the snapshot again
// after its own reset, and an APB reset leaves a commit of the reset values
// pending, which is sent once the handshake is idle.
module config_sync
  import rmd_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_n,
  input  cfg_t        cfg_regs,
  input  logic        commit,
  input  logic        status_clear,
  output logic        status_busy,
  output logic        status_configured,
  output logic        status_sof_error,
  output logic [15:0] status_pictures,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output cfg_t        cfg_pending,
  output logic        cfg_valid,
  input  logic        sof_error,
  output logic        sof_clear,
  input  logic        picture_done
);

  // The APB side may still take the status snapshot up to three pclk edges
  // (30 ns) after the core drops its request. After a core reset the core
  // waits 31 clk cycles before it loads the snapshot again. At 909 ps that
  // is 28.2 ns, so the wait covers the 30 ns only together with a reset of
  // at least three cycles, which every reset of the minimum length is.
  localparam int HOLDOFF_W = 5;

  // pclk side of the configuration crossing
  cfg_t config_snapshot;
  logic config_request;
  logic config_acknowledge_sync;
  logic commit_pending;
  logic commit_in_flight;
  logic core_configured;
  logic config_idle;
  logic config_take_commit;
  logic config_start;

  // clk side of the configuration crossing
  logic config_request_sync;
  logic config_acknowledge;
  logic config_landing;
  logic pending_clock;

  // clk side of the status crossing
  logic [HOLDOFF_W-1:0] holdoff;
  logic [15:0] pictures;
  logic status_request;
  logic status_acknowledge_sync;
  logic status_snapshot_sof_error;
  logic [15:0] status_snapshot_pictures;
  logic status_start;
  logic status_clock;

  // clear of SOF_ERROR (release 1.1, ECO 1): a one-pclk-cycle pulse,
  // synchronized into clk, whose rising edge clears the flag in ingest
  logic clear_request;
  logic clear_request_sync;
  logic clear_request_seen;

  // pclk side of the status crossing
  logic status_request_sync;
  logic status_acknowledge;
  logic core_running;
  logic status_landing;
  logic status_sof_error_held;
  logic [15:0] status_pictures_held;

  // configuration request
  assign config_idle = !config_request & !config_acknowledge_sync;
  assign config_take_commit = commit_pending | commit;
  assign config_start = config_idle & (config_take_commit | !core_configured);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      config_request <= 1'b0;
      commit_pending <= 1'b1;
      commit_in_flight <= 1'b0;
    end else begin
      if (config_start) begin
        config_request <= 1'b1;
        commit_pending <= 1'b0;
        commit_in_flight <= config_take_commit;
      end else begin
        if (commit) begin
          commit_pending <= 1'b1;
        end
        if (config_request & config_acknowledge_sync) begin
          config_request <= 1'b0;
          commit_in_flight <= 1'b0;
        end
      end
    end
  end

  // A request without a commit resends the held snapshot unchanged.
  always_ff @(posedge pclk) begin
    if (prst_n & config_start & config_take_commit) begin
      config_snapshot <= cfg_regs;
    end
  end

  sync_cell u_sync_config_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_request),
    .q    (config_request_sync)
  );

  sync_cell u_sync_config_acknowledge (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (config_acknowledge),
    .q    (config_acknowledge_sync)
  );

  sync_cell u_sync_configured (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (cfg_valid),
    .q    (core_configured)
  );

  assign status_busy = commit_pending | commit_in_flight;
  assign status_configured = core_configured;

  // configuration landing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_request_sync & !config_acknowledge) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  // The gate's enable is the landing qualifier, taken from the request's
  // synchronizer as the crossing scheme requires.
  assign config_landing = rst_n & config_request_sync & !config_acknowledge;

  clock_gate u_pending_gate (
    .clk_in     (clk),
    .enable     (config_landing),
    .test_enable(scan_en),
    .clk_out    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    cfg_pending <= config_snapshot;
  end

  // clear of SOF_ERROR: the pulse lasts one pclk cycle whatever follows,
  // and two writes are at least two pclk cycles apart
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= status_clear;
    end
  end

  sync_cell u_sync_clear_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (clear_request),
    .q    (clear_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request_seen <= 1'b0;
    end else begin
      clear_request_seen <= clear_request_sync;
    end
  end

  assign sof_clear = clear_request_sync & !clear_request_seen;

  // status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pictures <= '0;
    end else if (picture_done) begin
      pictures <= pictures + 16'd1;
    end
  end

  // status request
  assign status_start = (holdoff == '0) & !status_request & !status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '1;
      status_request <= 1'b0;
    end else begin
      if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  // status snapshot
  clock_gate u_status_gate (
    .clk_in     (clk),
    .enable     (rst_n & status_start),
    .test_enable(scan_en),
    .clk_out    (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_snapshot_sof_error <= sof_error;
    status_snapshot_pictures <= pictures;
  end

  sync_cell u_sync_status_request (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (status_request),
    .q    (status_request_sync)
  );

  sync_cell u_sync_status_acknowledge (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_acknowledge),
    .q    (status_acknowledge_sync)
  );

  sync_cell u_sync_core_running (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (rst_n),
    .q    (core_running)
  );

  // status landing
  assign status_landing = status_request_sync & !status_acknowledge & core_running;

  // The held status fields are cleared while the core is seen in reset,
  // because no status transfer runs then, and stay zero until the first
  // transfer after the release. A request that arrives meanwhile waits
  // unacknowledged, so none is lost after an APB reset.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      status_acknowledge <= 1'b0;
      status_sof_error_held <= 1'b0;
      status_pictures_held <= '0;
    end else begin
      if (status_landing) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_sync) begin
        status_acknowledge <= 1'b0;
      end
      if (!core_running) begin
        status_sof_error_held <= 1'b0;
        status_pictures_held <= '0;
      end else if (status_landing) begin
        status_sof_error_held <= status_snapshot_sof_error;
        status_pictures_held <= status_snapshot_pictures;
      end
    end
  end

  // The outputs read zero from the pclk edge at which the core is first seen
  // in reset, with no further edge, so a read set up at the next edge
  // returns zero.
  assign status_sof_error = status_sof_error_held & core_running;
  assign status_pictures = status_pictures_held & {16{core_running}};

endmodule
