// AXI4-Lite register slave on clk_dev.
// Each of AW, W and AR is taken into a holding register, so every ready and
// valid comes from a flop and AW and W may arrive in either order. Registers
// held in the core are reached over the four-phase command channel, one
// command at a time. A binding command keeps the channel until the core has
// carried it out, while its write response goes back at once and STATUS shows
// it busy.
module atc_csr
  import atc_pkg::*;
(
  input  logic                clk_dev,
  input  logic                dev_rst,
  input  logic                scan_en,

  // AXI4-Lite slave
  input  logic                axil_awvalid,
  output logic                axil_awready,
  input  logic [11:0]         axil_awaddr,
  input  logic                axil_wvalid,
  output logic                axil_wready,
  input  logic [31:0]         axil_wdata,
  input  logic [3:0]          axil_wstrb,
  output logic                axil_bvalid,
  input  logic                axil_bready,
  output logic [1:0]          axil_bresp,
  input  logic                axil_arvalid,
  output logic                axil_arready,
  input  logic [11:0]         axil_araddr,
  output logic                axil_rvalid,
  input  logic                axil_rready,
  output logic [31:0]         axil_rdata,
  output logic [1:0]          axil_rresp,

  // Command channel to the core
  output logic                cfg_req_valid,
  output logic [1:0]          cfg_req_op,
  output logic [11:0]         cfg_req_addr,
  output logic [31:0]         cfg_req_wdata,
  output logic [6:0]          cfg_req_index,
  output logic [PASID_W-1:0]  cfg_req_pasid,
  output logic [31:0]         cfg_req_ctrl,
  input  logic                cfg_ack,
  input  logic [31:0]         cfg_rsp_rdata,
  input  logic [PASID_W-1:0]  cfg_rsp_pasid,
  input  logic [31:0]         cfg_rsp_ctrl,
  input  logic [HANDLE_W-1:0] cfg_rsp_handle,
  input  logic                core_ready,
  input  logic                pool_empty
);

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_BIND_INDEX = 12'h010;
  localparam logic [11:0] ADDR_BIND_PASID = 12'h014;
  localparam logic [11:0] ADDR_BIND_CTRL = 12'h018;
  localparam logic [11:0] ADDR_BIND_CMD = 12'h01C;
  localparam logic [11:0] ADDR_BIND_HANDLE = 12'h020;
  localparam logic [11:0] ADDR_TDI_RUN = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h4841_5443;

  // BIND_CMD values
  localparam logic [31:0] BIND_CMD_WRITE = 32'd1;
  localparam logic [31:0] BIND_CMD_READ = 32'd2;

  // Command channel operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_BIND_WRITE = 2'd2;
  localparam logic [1:0] OP_BIND_READ = 2'd3;

  // Channel users
  localparam logic [1:0] USER_READ = 2'd0;
  localparam logic [1:0] USER_WRITE = 2'd1;
  localparam logic [1:0] USER_BIND = 2'd2;

  // Holding registers
  logic        aw_held;
  logic        aw_held_next;
  logic [11:2] aw_addr;
  logic        w_held;
  logic        w_held_next;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic        ar_held_next;
  logic [11:2] ar_addr;

  // Staging registers
  logic [6:0]          bind_index;
  logic [PASID_W-1:0]  bind_pasid;
  logic [FUNC_W-1:0]   bind_func;
  logic [TDI_W-1:0]    bind_tdi;
  logic                bind_valid;
  logic [HANDLE_W-1:0] bind_handle;
  logic                staging_enable;
  logic                staging_clk;

  // Binding command state
  logic bind_busy;
  logic bind_read;

  // Write decode
  logic w_whole;
  logic write_core;
  logic write_start_bind;
  logic write_index;
  logic write_pasid;
  logic write_ctrl;
  logic write_take;
  logic write_local_done;
  logic write_core_done;
  logic write_done;
  logic write_busy;

  // Read decode
  logic        read_core;
  logic [31:0] read_local_data;
  logic        read_take;
  logic        read_local_done;
  logic        read_core_done;
  logic        read_busy;

  // Channel
  logic       ack_seen;
  logic [1:0] channel_user;
  logic       channel_free;
  logic       channel_done;
  logic       bind_waiting;
  logic       write_waiting;
  logic       read_waiting;
  logic       read_first;
  logic       issue_bind;
  logic       issue_write;
  logic       issue_read;
  logic       bind_done;

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // Address and write-data intake
  assign aw_held_next = (aw_held | (axil_awvalid & axil_awready)) & ~write_done;
  assign w_held_next = (w_held | (axil_wvalid & axil_wready)) & ~write_done;
  assign ar_held_next = (ar_held | (axil_arvalid & axil_arready)) & ~(read_local_done | read_core_done);

  always_ff @(posedge clk_dev) begin
    if (dev_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      axil_awready <= ~aw_held_next;
      axil_wready <= ~w_held_next;
      axil_arready <= ~ar_held_next;
    end
  end

  always_ff @(posedge clk_dev) begin
    if (axil_awvalid && axil_awready) begin
      aw_addr <= axil_awaddr[11:2];
    end
    if (axil_wvalid && axil_wready) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
    if (axil_arvalid && axil_arready) begin
      ar_addr <= axil_araddr[11:2];
    end
  end

  // Write decode
  // A write with any strobe low is answered and otherwise ignored.
  assign w_whole = (w_strb == 4'hf);
  assign write_core = w_whole & ((aw_addr[11:2] == ADDR_TIMEOUT[11:2]) | (aw_addr[11:6] == 6'b000001));
  assign write_start_bind = w_whole & (aw_addr[11:2] == ADDR_BIND_CMD[11:2]) & ~bind_busy
                          & ((w_data == BIND_CMD_WRITE) | (w_data == BIND_CMD_READ));

  // A write waits while a binding command has not reached the channel yet,
  // because that command still reads the staging registers.
  assign write_take = aw_held & w_held & ~axil_bvalid & ~write_busy & ~bind_waiting;
  assign write_local_done = write_take & ~write_core;
  assign write_core_done = channel_done & (channel_user == USER_WRITE);
  assign write_done = write_local_done | write_core_done;

  assign write_index = write_local_done & w_whole & (aw_addr[11:2] == ADDR_BIND_INDEX[11:2]);
  assign write_pasid = write_local_done & w_whole & (aw_addr[11:2] == ADDR_BIND_PASID[11:2]);
  assign write_ctrl = write_local_done & w_whole & (aw_addr[11:2] == ADDR_BIND_CTRL[11:2]);

  // Write response
  always_ff @(posedge clk_dev) begin
    if (dev_rst) begin
      axil_bvalid <= 1'b0;
      write_busy <= 1'b0;
    end else begin
      if (write_done) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if (write_take && write_core) begin
        write_busy <= 1'b1;
      end else if (write_core_done) begin
        write_busy <= 1'b0;
      end
    end
  end

  // Read decode
  assign read_core = (ar_addr[11:2] == ADDR_TIMEOUT[11:2])
                   | (ar_addr[11:6] == 6'b000001)
                   | (ar_addr[11:2] == ADDR_TDI_RUN[11:2])
                   | (ar_addr[11:4] == 8'h10);

  always_comb begin
    read_local_data = 32'd0;
    case (ar_addr[11:2])
      ADDR_ID[11:2]: read_local_data = ID_VALUE;
      ADDR_STATUS[11:2]: read_local_data = {29'd0, pool_empty, bind_busy, core_ready};
      ADDR_BIND_INDEX[11:2]: read_local_data = {25'd0, bind_index};
      ADDR_BIND_PASID[11:2]: read_local_data = {12'd0, bind_pasid};
      ADDR_BIND_CTRL[11:2]: read_local_data = {bind_valid, 19'd0, bind_tdi, bind_func};
      ADDR_BIND_HANDLE[11:2]: read_local_data = {25'd0, bind_handle};
      default: read_local_data = 32'd0;
    endcase
  end

  assign read_take = ar_held & ~axil_rvalid & ~read_busy;
  assign read_local_done = read_take & ~read_core;
  assign read_core_done = channel_done & (channel_user == USER_READ);

  // Read response
  always_ff @(posedge clk_dev) begin
    if (dev_rst) begin
      axil_rvalid <= 1'b0;
      read_busy <= 1'b0;
    end else begin
      if (read_local_done || read_core_done) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
      if (read_take && read_core) begin
        read_busy <= 1'b1;
      end else if (read_core_done) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_dev) begin
    if (read_local_done) begin
      axil_rdata <= read_local_data;
    end else if (read_core_done) begin
      axil_rdata <= cfg_rsp_rdata;
    end
  end

  // Binding command
  always_ff @(posedge clk_dev) begin
    if (dev_rst) begin
      bind_busy <= 1'b0;
      bind_read <= 1'b0;
    end else if (write_local_done && write_start_bind) begin
      bind_busy <= 1'b1;
      bind_read <= (w_data == BIND_CMD_READ);
    end else if (bind_done) begin
      bind_busy <= 1'b0;
    end
  end

  // Staging registers
  // The bank is clocked only when it loads. Reset opens the gate as well,
  // since the registers reset synchronously.
  assign staging_enable = dev_rst | write_index | write_pasid | write_ctrl | bind_done;

  atc_clock_gate u_staging_gate (
    .clk      (clk_dev),
    .enable   (staging_enable),
    .scan_en  (scan_en),
    .gated_clk(staging_clk)
  );

  // A binding read that completes in the same cycle as a staging write wins,
  // so that the registers show the entry once STATUS busy falls.
  always_ff @(posedge staging_clk) begin
    if (dev_rst) begin
      bind_index <= 7'd0;
      bind_pasid <= '0;
      bind_func <= '0;
      bind_tdi <= '0;
      bind_valid <= 1'b0;
      bind_handle <= '0;
    end else begin
      if (write_index) begin
        bind_index <= w_data[6:0];
      end
      if (bind_done && bind_read) begin
        bind_pasid <= cfg_rsp_pasid;
        bind_func <= cfg_rsp_ctrl[7:0];
        bind_tdi <= cfg_rsp_ctrl[11:8];
        bind_valid <= cfg_rsp_ctrl[31];
      end else begin
        if (write_pasid) begin
          bind_pasid <= w_data[PASID_W-1:0];
        end
        if (write_ctrl) begin
          bind_func <= w_data[7:0];
          bind_tdi <= w_data[11:8];
          bind_valid <= w_data[31];
        end
      end
      if (bind_done) begin
        bind_handle <= cfg_rsp_handle;
      end
    end
  end

  // Command channel
  // The acknowledge is registered before use. In simulation clk_dev rises a
  // delta after the core's flops update, so a core signal that changes on a
  // shared edge would reach the staging clock gate's latch and the other dev
  // flops in different cycles. The copy is not reset, so that it still
  // follows an acknowledge that the core gives during a dev reset.
  always_ff @(posedge clk_dev) begin
    ack_seen <= cfg_ack;
  end

  // A new command waits for the core's acknowledge of the last one to fall,
  // which also covers a command that the core finishes after a dev reset.
  assign channel_free = ~cfg_req_valid & ~ack_seen;
  assign channel_done = cfg_req_valid & ack_seen;
  assign bind_done = channel_done & (channel_user == USER_BIND);

  assign bind_waiting = bind_busy & ~(cfg_req_valid & (channel_user == USER_BIND));
  assign write_waiting = write_busy & ~(cfg_req_valid & (channel_user == USER_WRITE));
  assign read_waiting = read_busy & ~(cfg_req_valid & (channel_user == USER_READ));

  // Binding commands go first, and reads and writes take turns
  assign issue_bind = channel_free & bind_waiting;
  assign issue_write = channel_free & ~bind_waiting & write_waiting & (~read_waiting | ~read_first);
  assign issue_read = channel_free & ~bind_waiting & read_waiting & (~write_waiting | read_first);

  always_ff @(posedge clk_dev) begin
    if (dev_rst) begin
      cfg_req_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      if (issue_bind || issue_write || issue_read) begin
        cfg_req_valid <= 1'b1;
      end else if (ack_seen) begin
        cfg_req_valid <= 1'b0;
      end
      if (issue_write) begin
        read_first <= 1'b1;
      end else if (issue_read) begin
        read_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_dev) begin
    if (issue_bind) begin
      channel_user <= USER_BIND;
      cfg_req_op <= bind_read ? OP_BIND_READ : OP_BIND_WRITE;
      cfg_req_index <= bind_index;
      cfg_req_pasid <= bind_pasid;
      cfg_req_ctrl <= {bind_valid, 19'd0, bind_tdi, bind_func};
    end else if (issue_write) begin
      channel_user <= USER_WRITE;
      cfg_req_op <= OP_WRITE;
      cfg_req_addr <= {aw_addr[11:2], 2'b00};
      cfg_req_wdata <= w_data;
    end else if (issue_read) begin
      channel_user <= USER_READ;
      cfg_req_op <= OP_READ;
      cfg_req_addr <= {ar_addr[11:2], 2'b00};
    end
  end

  // Protocol checks
  always_ff @(posedge clk_dev) begin
    if (!dev_rst) begin
      assert (!(issue_bind && cfg_req_valid));
      assert (!(axil_bvalid && write_done));
      assert (!(axil_rvalid && (read_local_done || read_core_done)));
    end
  end

endmodule
