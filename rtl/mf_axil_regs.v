// AXI4-Lite register block. Each ready rises for one cycle once its request
// is valid and no response of the same kind waits, and the response follows
// in the next cycle. port_enable, the asynchronously asserted reset, gates
// the ready and valid outputs, so none is high while the block is in reset.
// The clk-domain registers are read directly, since axil_clk rises with clk
// and the crossing is timed.
module mf_axil_regs (
  input  wire        axil_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        port_enable,

  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output reg  [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,

  input  wire        droop_sticky,
  input  wire        droop_live,
  input  wire        starting,
  input  wire [9:0]  sensor_data,
  input  wire [1:0]  sensor_sel,
  input  wire        sensor_new,
  input  wire [31:0] block_count,
  input  wire [31:0] skip_count,
  input  wire        skips_wrapped,

  output reg         ctrl_sns_en,
  output reg  [1:0]  ctrl_sns_sel,
  output reg  [5:0]  ctrl_sns_thr,
  output reg         sticky_clear,
  output reg         wrap_clear,
  output reg         sensor_read
);

  localparam [31:0] ID_VALUE = 32'h4D46_0003;
  localparam [9:0]  ID_INDEX = 10'd0;
  localparam [9:0]  CTRL_INDEX = 10'd1;
  localparam [9:0]  STATUS_INDEX = 10'd2;
  localparam [9:0]  SENSOR_INDEX = 10'd3;
  localparam [9:0]  BLOCKS_INDEX = 10'd4;
  localparam [9:0]  SCRATCH_INDEX = 10'd5;
  localparam [9:0]  SKIPS_INDEX = 10'd6;

  // Write channel
  reg        write_ready;
  reg        write_response;
  reg        write_error;
  reg [31:0] scratch;

  wire       write_request = s_axil_awvalid & s_axil_wvalid;
  wire       write_accept = write_request & write_ready & port_enable;
  wire [9:0] write_index = s_axil_awaddr[11:2];

  assign s_axil_awready = write_ready & port_enable;
  assign s_axil_wready = write_ready & port_enable;
  assign s_axil_bvalid = write_response & port_enable;
  assign s_axil_bresp = {write_error, 1'b0};

  always @(posedge axil_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= write_request & !write_ready & !write_response;
      if (write_accept) begin
        write_response <= 1'b1;
        write_error <= (write_index > SKIPS_INDEX);
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Writable registers
  wire ctrl_write = write_accept & (write_index == CTRL_INDEX);
  wire scratch_write = write_accept & (write_index == SCRATCH_INDEX);

  always @(posedge axil_clk) begin
    if (!rst_n) begin
      ctrl_sns_en <= 1'b0;
      ctrl_sns_sel <= 2'd0;
      ctrl_sns_thr <= 6'd0;
      sticky_clear <= 1'b0;
      wrap_clear <= 1'b0;
    end else begin
      if (ctrl_write & s_axil_wstrb[0]) begin
        ctrl_sns_en <= s_axil_wdata[0];
        ctrl_sns_sel <= s_axil_wdata[2:1];
      end
      if (ctrl_write & s_axil_wstrb[1])
        ctrl_sns_thr <= s_axil_wdata[13:8];
      sticky_clear <= write_accept & (write_index == STATUS_INDEX) & s_axil_wstrb[0] & s_axil_wdata[0];
      wrap_clear <= write_accept & (write_index == STATUS_INDEX) & s_axil_wstrb[0] & s_axil_wdata[3];
    end
  end

  // SCRATCH and the read data load in few cycles, so their clocks stop in
  // the others (runs/power_recovery.rst)
  wire scratch_clk;

  mf_clock_gate u_scratch_gate (
    .clk         (axil_clk),
    .enable      (!rst_n | scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      if (s_axil_wstrb[0])
        scratch[7:0] <= s_axil_wdata[7:0];
      if (s_axil_wstrb[1])
        scratch[15:8] <= s_axil_wdata[15:8];
      if (s_axil_wstrb[2])
        scratch[23:16] <= s_axil_wdata[23:16];
      if (s_axil_wstrb[3])
        scratch[31:24] <= s_axil_wdata[31:24];
    end
  end

  // Read channel
  reg        read_ready;
  reg        read_response;
  reg        read_error;
  reg [31:0] read_value;

  wire       read_accept = s_axil_arvalid & read_ready & port_enable;
  wire [9:0] read_index = s_axil_araddr[11:2];

  assign s_axil_arready = read_ready & port_enable;
  assign s_axil_rvalid = read_response & port_enable;
  assign s_axil_rresp = {read_error, 1'b0};

  always @(*) begin
    case (read_index)
      ID_INDEX:      read_value = ID_VALUE;
      CTRL_INDEX:    read_value = {18'd0, ctrl_sns_thr, 5'd0, ctrl_sns_sel, ctrl_sns_en};
      STATUS_INDEX:  read_value = {28'd0, skips_wrapped, starting, droop_live, droop_sticky};
      SENSOR_INDEX:  read_value = {15'd0, sensor_new, 2'd0, sensor_sel, 2'd0, sensor_data};
      BLOCKS_INDEX:  read_value = block_count;
      SCRATCH_INDEX: read_value = scratch;
      SKIPS_INDEX:   read_value = skip_count;
      default:       read_value = 32'd0;
    endcase
  end

  always @(posedge axil_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      read_error <= 1'b0;
      sensor_read <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & !read_ready & !read_response;
      if (read_accept) begin
        read_response <= 1'b1;
        read_error <= (read_index > SKIPS_INDEX);
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
      sensor_read <= read_accept & (read_index == SENSOR_INDEX);
    end
  end

  wire read_clk;

  mf_clock_gate u_read_gate (
    .clk         (axil_clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    s_axil_rdata <= read_value;
  end

endmodule
