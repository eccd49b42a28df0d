// Coefficient loader: stores stripe records in the two coefficient SRAMs
//
// Records go to slot 0 and slot 1 in turn. Token words are paired into 64-bit
// SRAM words and the header is checked when the last word arrives. A slot is
// claimed as soon as its last word is accepted, so the ready flop already sees
// it for the next word, and it is marked full one clock after its last SRAM
// write. The decoder reads a full slot through the read port and releases it.
module dmr_coef_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic [31:0]      coef_data,
  input  logic             coef_valid,
  input  logic             coef_last,
  output logic             coef_ready,

  output logic [1:0]       slot_full,
  output logic [1:0]       slot_good,
  output logic [1:0][8:0]  slot_stripe,
  output logic [1:0][9:0]  slot_length,
  input  logic [1:0]       slot_release,

  input  logic             read_enable,
  input  logic             read_slot,
  input  logic [8:0]       read_address,
  output logic [63:0]      read_data,

  output logic             malformed
);

  localparam logic [7:0] HeaderTag = 8'hC5;

  // Stream port
  logic       ready;
  logic       accept;
  logic       accept_slot;
  logic [1:0] claimed;
  logic [1:0] claimed_next;
  logic       accept_slot_next;

  assign coef_ready       = ready && enable;
  assign accept           = coef_valid && coef_ready;
  assign accept_slot_next = accept_slot ^ (accept && coef_last);

  always_comb begin
    claimed_next = claimed & ~slot_release;
    if (accept && coef_last)
      claimed_next[accept_slot] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      accept_slot <= 1'b0;
      claimed     <= '0;
    end else if (!enable) begin
      ready       <= 1'b0;
      accept_slot <= 1'b0;
      claimed     <= '0;
    end else begin
      ready       <= !claimed_next[accept_slot_next];
      accept_slot <= accept_slot_next;
      claimed     <= claimed_next;
    end
  end

  // Input register
  logic        word_valid;
  logic        word_last;
  logic [31:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_data <= coef_data;
      word_last <= coef_last;
    end
  end

  // Header and token words
  logic        expect_header;
  logic        tag_ok;
  logic [8:0]  stripe;
  logic [9:0]  length;
  logic [10:0] word_count;
  logic [31:0] first_half;
  logic        write_slot;
  logic        record_good;

  assign record_good = tag_ok && (stripe < 9'd320) && (length != 10'd0) && (word_count + 11'd1 == {1'b0, length});

  // SRAM write register
  logic        write_pending;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        finish;
  logic        finish_good;
  logic [8:0]  finish_stripe;
  logic [9:0]  finish_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      word_count    <= '0;
      write_pending <= 1'b0;
      finish        <= 1'b0;
      write_slot    <= 1'b0;
      slot_full     <= '0;
      malformed     <= 1'b0;
    end else if (!enable) begin
      expect_header <= 1'b1;
      word_count    <= '0;
      write_pending <= 1'b0;
      finish        <= 1'b0;
      write_slot    <= 1'b0;
      slot_full     <= '0;
      malformed     <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      finish        <= 1'b0;
      malformed     <= 1'b0;
      slot_full     <= slot_full & ~slot_release;

      if (word_valid) begin
        if (expect_header) begin
          word_count    <= '0;
          expect_header <= word_last;
          if (word_last) begin
            finish      <= 1'b1;
            finish_good <= 1'b0;
          end
        end else begin
          if (word_count < 11'd1023)
            write_pending <= word_count[0] || word_last || (word_count == 11'd1022);
          if (word_count != 11'd1024)
            word_count <= word_count + 11'd1;
          expect_header <= word_last;
          if (word_last) begin
            finish      <= 1'b1;
            finish_good <= record_good;
          end
        end
      end

      // The slot becomes full once its last word is written
      if (finish) begin
        slot_full[write_slot] <= 1'b1;
        write_slot            <= !write_slot;
        malformed             <= !finish_good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (expect_header) begin
        tag_ok <= (word_data[31:24] == HeaderTag);
        stripe <= word_data[18:10];
        length <= word_data[9:0];
      end else begin
        if (!word_count[0])
          first_half <= word_data;
        write_address <= word_count[9:1];
        write_data    <= word_count[0] ? {word_data, first_half} : {32'h0000_0000, word_data};
        finish_stripe <= stripe;
        finish_length <= length;
      end
    end
    if (finish) begin
      slot_good[write_slot]   <= finish_good;
      slot_stripe[write_slot] <= finish_stripe;
      slot_length[write_slot] <= finish_length;
    end
  end

  // Coefficient SRAMs
  logic [1:0] read_issued;
  logic       data_slot;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        write_here;
    logic        read_here;
    logic        select;
    logic [8:0]  address;
    logic [63:0] sram_data;
    logic        capture_clock;
    logic [63:0] captured;

    assign write_here = write_pending && (write_slot == 1'(s));
    assign read_here  = read_enable && (read_slot == 1'(s));
    assign select     = write_here || read_here;
    assign address    = write_here ? write_address : read_address;

    dmr_sram_512x64 u_sram (
      .clk        (clk),
      .select     (select),
      .write      (write_here),
      .address    (address),
      .write_data (write_data),
      .read_data  (sram_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        read_issued[s] <= 1'b0;
      else
        read_issued[s] <= read_here && !write_here;
    end

    // Read data goes straight into this register
    dmr_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued[s]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock)
      captured <= sram_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_slot <= 1'b0;
    else if (read_issued != 2'b00)
      data_slot <= read_issued[1];
  end

  assign read_data = data_slot ? g_slot[1].captured : g_slot[0].captured;

endmodule
