// Configuration and status registers in the pixel domain
//
// The AHB slave hands us one access at a time over a four-phase handshake. We see its request through a two-flop
// synchronizer, perform the access in the first cycle that it is seen, and let the acknowledge follow the
// synchronized request. Read data and the error flag stay in holding registers until the next access, and the
// slave's address, direction and write data stay stable while the request is high.
module dmr_register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access_request,
  input  logic [9:0]   access_address,
  input  logic         access_write,
  input  logic [31:0]  access_write_data,
  output logic         access_acknowledge,
  output logic [31:0]  access_read_data,
  output logic         access_error,

  output logic         enable,
  output logic         bypass,
  output logic [2:0]   bypass_color,
  output logic         low_bypass,
  output logic [9:0]   staged_level0,
  output logic [9:0]   staged_level1,
  output logic [9:0]   staged_level2,
  output logic [15:0]  staged_recip0,
  output logic [15:0]  staged_recip1,
  output logic         update_pending,
  input  logic         update_load,
  output logic [767:0] qtable,

  input  logic         underrun_event,
  input  logic         malformed_event,
  input  logic         sync_error_event,
  input  logic [8:0]   rebuilt_stripe,
  input  logic         rebuilt_valid,
  input  logic [12:0]  rebuild_max,
  output logic         rebuild_max_clear
);

  // word addresses
  localparam logic [9:0] ADDRESS_CTRL        = 10'h000;
  localparam logic [9:0] ADDRESS_UPDATE      = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_STRIPE      = 10'h003;
  localparam logic [9:0] ADDRESS_REBUILD_MAX = 10'h004;
  localparam logic [9:0] ADDRESS_LEVEL0      = 10'h008;
  localparam logic [9:0] ADDRESS_LEVEL1      = 10'h009;
  localparam logic [9:0] ADDRESS_LEVEL2      = 10'h00A;
  localparam logic [9:0] ADDRESS_RECIP0      = 10'h00B;
  localparam logic [9:0] ADDRESS_RECIP1      = 10'h00C;

  localparam int QTABLE_WORDS = 24;

  logic        request_seen;
  logic        strobe;
  logic        write_strobe;

  logic        select_ctrl;
  logic        select_update;
  logic        select_status;
  logic        select_stripe;
  logic        select_rebuild_max;
  logic        select_level0;
  logic        select_level1;
  logic        select_level2;
  logic        select_recip0;
  logic        select_recip1;
  logic        select_band;
  logic        select_qtable;
  logic [4:0]  qtable_index;
  logic        mapped;
  logic        forbidden;
  logic        fault;

  logic [2:0]  status;
  logic [31:0] read_word;
  logic [31:0] qtable_read;

  // handshake
  dmr_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
    end else begin
      access_acknowledge <= request_seen;
    end
  end

  assign strobe = request_seen & ~access_acknowledge;

  // address decode
  assign select_ctrl        = access_address == ADDRESS_CTRL;
  assign select_update      = access_address == ADDRESS_UPDATE;
  assign select_status      = access_address == ADDRESS_STATUS;
  assign select_stripe      = access_address == ADDRESS_STRIPE;
  assign select_rebuild_max = access_address == ADDRESS_REBUILD_MAX;
  assign select_level0      = access_address == ADDRESS_LEVEL0;
  assign select_level1      = access_address == ADDRESS_LEVEL1;
  assign select_level2      = access_address == ADDRESS_LEVEL2;
  assign select_recip0      = access_address == ADDRESS_RECIP0;
  assign select_recip1      = access_address == ADDRESS_RECIP1;
  assign select_band        = select_level0 | select_level1 | select_level2 | select_recip0 | select_recip1;

  // QTABLE_R, _G and _B are word addresses 64 to 87
  assign select_qtable = access_address[9:5] == 5'b00010 && access_address[4:3] != 2'b11;
  assign qtable_index  = access_address[4:0];

  assign mapped = select_ctrl | select_update | select_status | select_stripe | select_rebuild_max |
                  select_band | select_qtable;

  // band settings are frozen while a load is armed, the tables while the engine runs
  assign forbidden = access_write & ((select_band & update_pending) | (select_qtable & enable));
  assign fault     = ~mapped | forbidden;

  assign write_strobe = strobe & access_write & ~fault;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bypass <= 1'b0;
      bypass_color <= '0;
      low_bypass <= 1'b0;
    end else if (write_strobe & select_ctrl) begin
      enable <= access_write_data[0];
      bypass <= access_write_data[1];
      bypass_color <= access_write_data[4:2];
      low_bypass <= access_write_data[5];
    end
  end

  // A write of 1 performed at the load edge wins, so the next frame start loads the same set again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (write_strobe & select_update & access_write_data[0]) begin
      update_pending <= 1'b1;
    end else if (update_load) begin
      update_pending <= 1'b0;
    end
  end

  // status, an event beats a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status[0] <= (status[0] & ~(write_strobe & select_status & access_write_data[0])) | underrun_event;
      status[1] <= (status[1] & ~(write_strobe & select_status & access_write_data[1])) | malformed_event;
      status[2] <= (status[2] & ~(write_strobe & select_status & access_write_data[2])) | sync_error_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_max_clear <= 1'b0;
    end else begin
      rebuild_max_clear <= write_strobe & select_rebuild_max;
    end
  end

  // staged band settings, clocked only by their writes
  logic staged_clock;

  dmr_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (write_strobe & select_band),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock or negedge rst_n) begin
    if (!rst_n) begin
      staged_level0 <= '0;
      staged_level1 <= '0;
      staged_level2 <= '0;
      staged_recip0 <= '0;
      staged_recip1 <= '0;
    end else begin
      if (select_level0) begin
        staged_level0 <= access_write_data[9:0];
      end
      if (select_level1) begin
        staged_level1 <= access_write_data[9:0];
      end
      if (select_level2) begin
        staged_level2 <= access_write_data[9:0];
      end
      if (select_recip0) begin
        staged_recip0 <= access_write_data[15:0];
      end
      if (select_recip1) begin
        staged_recip1 <= access_write_data[15:0];
      end
    end
  end

  // Quantization tables, one clock gate per word. Word 8c + w holds the steps of color c at positions 4w to 4w+3.
  for (genvar word = 0; word < QTABLE_WORDS; word++) begin : g_qtable
    logic        word_write;
    logic        word_clk;
    logic [31:0] steps;

    assign word_write = write_strobe & select_qtable & (qtable_index == 5'(word));

    dmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        steps <= '0;
      end else begin
        steps <= access_write_data;
      end
    end

    assign qtable[32*word +: 32] = steps;
  end

  // read data
  always_comb begin
    qtable_read = '0;
    for (int word = 0; word < QTABLE_WORDS; word++) begin
      if (qtable_index == 5'(word)) begin
        qtable_read = qtable[32*word +: 32];
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (select_ctrl) begin
      read_word |= {26'b0, low_bypass, bypass_color, bypass, enable};
    end
    if (select_update) begin
      read_word |= {31'b0, update_pending};
    end
    if (select_status) begin
      read_word |= {29'b0, status};
    end
    if (select_stripe) begin
      read_word |= {15'b0, rebuilt_valid, 7'b0, rebuilt_stripe};
    end
    if (select_rebuild_max) begin
      read_word |= {19'b0, rebuild_max};
    end
    if (select_level0) begin
      read_word |= {22'b0, staged_level0};
    end
    if (select_level1) begin
      read_word |= {22'b0, staged_level1};
    end
    if (select_level2) begin
      read_word |= {22'b0, staged_level2};
    end
    if (select_recip0) begin
      read_word |= {16'b0, staged_recip0};
    end
    if (select_recip1) begin
      read_word |= {16'b0, staged_recip1};
    end
    if (select_qtable) begin
      read_word |= qtable_read;
    end
  end

  // Holding registers take no reset, so a reset of either domain never changes them under the handshake.
  always_ff @(posedge clk) begin
    if (strobe) begin
      access_read_data <= read_word;
      access_error     <= fault;
    end
  end

endmodule
