// APB3 slave with the configuration and status registers. Every access
// completes in its first access cycle, except during the APB reset, when
// pready stays low. Read data and the error flag are registered in the setup
// cycle, so no port sees a combinational path. Each configuration register
// sits behind its own clock gate, opened by a write to it or by the reset.
module apb_regs
  import rmd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        scan_en,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output cfg_t        cfg_regs,
  output logic        commit,
  output logic        status_clear,

  input  logic        status_busy,
  input  logic        status_configured,
  input  logic        status_sof_error,
  input  logic [15:0] status_pictures
);

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_PIC_SIZE = 10'h003;
  localparam logic [9:0] ADDR_LAMBDA = 10'h004;
  localparam logic [9:0] ADDR_DISCOUNT = 10'h005;
  localparam logic [9:0] ADDR_FILTER0 = 10'h006;
  localparam logic [9:0] ADDR_FILTER1 = 10'h007;
  localparam logic [9:0] ADDR_FILTER2 = 10'h008;

  localparam logic [15:0] BLOCK_ID = 16'h524d;
  localparam logic [7:0] REVISION = 8'h40;
  localparam logic [8:0] RESET_WIDTH_M1 = 9'd479;
  localparam logic [8:0] RESET_HEIGHT_M1 = 9'd269;
  localparam logic [19:0] RESET_LAMBDA = 20'd24;

  logic [9:0] word;
  logic access;
  logic write;

  logic sel_id;
  logic sel_ctrl;
  logic sel_status;
  logic sel_pic_size;
  logic sel_lambda;
  logic sel_discount;
  logic sel_filter0;
  logic sel_filter1;
  logic sel_filter2;
  logic read_only;
  logic mapped;
  logic error;
  logic status_write;
  logic id_write;

  logic write_pic_size;
  logic write_lambda;
  logic write_discount;
  logic write_filter0;
  logic write_filter1;
  logic write_filter2;

  logic clk_pic_size;
  logic clk_lambda;
  logic clk_discount;
  logic clk_filter0;
  logic clk_filter1;
  logic clk_filter2;

  logic [8:0] width_m1;
  logic [8:0] height_m1;
  logic [19:0] lambda;
  logic [19:0] discount;
  logic [31:0] filter0;
  logic [31:0] filter1;
  logic filter2;

  logic [7:0] revision;
  logic [31:0] read_value;

  // address decode
  assign word = paddr[11:2];
  assign sel_id = (word == ADDR_ID);
  assign sel_ctrl = (word == ADDR_CTRL);
  assign sel_status = (word == ADDR_STATUS);
  assign sel_pic_size = (word == ADDR_PIC_SIZE);
  assign sel_lambda = (word == ADDR_LAMBDA);
  assign sel_discount = (word == ADDR_DISCOUNT);
  assign sel_filter0 = (word == ADDR_FILTER0);
  assign sel_filter1 = (word == ADDR_FILTER1);
  assign sel_filter2 = (word == ADDR_FILTER2);
  assign read_only = sel_id | sel_status;
  assign mapped = read_only | sel_ctrl | sel_pic_size | sel_lambda | sel_discount | sel_filter0 | sel_filter1 | sel_filter2;
  assign error = !mapped | (pwrite & read_only);
  // STATUS takes writes from release 1.1 (ECO 1): bit 2 clears SOF_ERROR,
  // and no write to STATUS is an error. Its read data stay zero.
  assign status_write = pwrite & sel_status;
  // From release 2.2 a write to ID completes without an error, and its data
  // are ignored.
  assign id_write = pwrite & sel_id;

  // access phase
  assign pready = prst_n;
  assign access = psel & penable & pready;
  assign write = access & pwrite;

  assign commit = write & sel_ctrl & pwdata[0];
  assign status_clear = write & sel_status & pwdata[2];

  // Every gate is also opened by the reset, which acts only on a clock edge.
  assign write_pic_size = !prst_n | (write & sel_pic_size);
  assign write_lambda = !prst_n | (write & sel_lambda);
  assign write_discount = !prst_n | (write & sel_discount);
  assign write_filter0 = !prst_n | (write & sel_filter0);
  assign write_filter1 = !prst_n | (write & sel_filter1);
  assign write_filter2 = !prst_n | (write & sel_filter2);

  clock_gate u_gate_pic_size (
    .clk_in     (pclk),
    .enable     (write_pic_size),
    .test_enable(scan_en),
    .clk_out    (clk_pic_size)
  );

  clock_gate u_gate_lambda (
    .clk_in     (pclk),
    .enable     (write_lambda),
    .test_enable(scan_en),
    .clk_out    (clk_lambda)
  );

  clock_gate u_gate_discount (
    .clk_in     (pclk),
    .enable     (write_discount),
    .test_enable(scan_en),
    .clk_out    (clk_discount)
  );

  clock_gate u_gate_filter0 (
    .clk_in     (pclk),
    .enable     (write_filter0),
    .test_enable(scan_en),
    .clk_out    (clk_filter0)
  );

  clock_gate u_gate_filter1 (
    .clk_in     (pclk),
    .enable     (write_filter1),
    .test_enable(scan_en),
    .clk_out    (clk_filter1)
  );

  clock_gate u_gate_filter2 (
    .clk_in     (pclk),
    .enable     (write_filter2),
    .test_enable(scan_en),
    .clk_out    (clk_filter2)
  );

  // configuration registers
  always_ff @(posedge clk_pic_size) begin
    if (!prst_n) begin
      width_m1 <= RESET_WIDTH_M1;
      height_m1 <= RESET_HEIGHT_M1;
    end else begin
      width_m1 <= pwdata[8:0];
      height_m1 <= pwdata[24:16];
    end
  end

  always_ff @(posedge clk_lambda) begin
    if (!prst_n) begin
      lambda <= RESET_LAMBDA;
    end else begin
      lambda <= pwdata[19:0];
    end
  end

  always_ff @(posedge clk_discount) begin
    if (!prst_n) begin
      discount <= '0;
    end else begin
      discount <= pwdata[19:0];
    end
  end

  always_ff @(posedge clk_filter0) begin
    if (!prst_n) begin
      filter0 <= '0;
    end else begin
      filter0 <= pwdata;
    end
  end

  always_ff @(posedge clk_filter1) begin
    if (!prst_n) begin
      filter1 <= '0;
    end else begin
      filter1 <= pwdata;
    end
  end

  always_ff @(posedge clk_filter2) begin
    if (!prst_n) begin
      filter2 <= 1'b0;
    end else begin
      filter2 <= pwdata[0];
    end
  end

  assign cfg_regs.filter = {filter2, filter1, filter0};
  assign cfg_regs.discount = discount;
  assign cfg_regs.lambda = lambda;
  assign cfg_regs.height_m1 = height_m1;
  assign cfg_regs.width_m1 = width_m1;

  // revision, one tie pair a bit
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_bit #(
      .VALUE(REVISION[bit_index])
    ) u_bit (
      .value(revision[bit_index])
    );
  end

  // read data
  always_comb begin
    read_value = '0;
    if (!error) begin
      if (sel_id) begin
        read_value = {BLOCK_ID, revision, 4'd0, 4'(LANES)};
      end
      if (sel_status) begin
        read_value = {status_pictures, 13'd0, status_sof_error, status_configured, status_busy};
      end
      if (sel_pic_size) begin
        read_value = {7'd0, height_m1, 7'd0, width_m1};
      end
      if (sel_lambda) begin
        read_value = {12'd0, lambda};
      end
      if (sel_discount) begin
        read_value = {12'd0, discount};
      end
      if (sel_filter0) begin
        read_value = filter0;
      end
      if (sel_filter1) begin
        read_value = filter1;
      end
      if (sel_filter2) begin
        read_value = {31'd0, filter2};
      end
    end
  end

  // The response is sampled in every selected cycle, so an access phase
  // held by pready after the reset still returns current data.
  always_ff @(posedge pclk) begin
    if (psel) begin
      prdata <= read_value;
      pslverr <= error & !status_write & !id_write;
    end else begin
      prdata <= '0;
      pslverr <= 1'b0;
    end
  end

endmodule
