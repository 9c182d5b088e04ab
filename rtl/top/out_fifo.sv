// ============================================================================
// out_fifo.sv: 512 x 64 upload FIFO on two SRAM banks
// ============================================================================

module out_fifo (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  input  logic             in_last,
  input  logic             drop,
  output logic             room,
  input  logic             tail_valid,
  input  logic [63:0]      tail_data,
  output logic             tail_taken,
  output logic [63:0]      up_tdata,
  output logic             up_tvalid,
  output logic             up_tlast,
  input  logic             up_tready,
  input  logic             bist_en,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  output logic [1:0][63:0] bist_rdata
);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // The writer takes a record only when room is high, so in_valid is never
  // refused. wr_ptr counts accepted beats, commit_ptr beats written to a
  // bank, publish_ptr beats of whole records and rd_ptr beats read out. Bit 0
  // selects the bank. A record is read out only once its last beat is in, so
  // that drop can take back a record cut short by an abort.
  logic [9:0] wr_ptr;
  logic [9:0] commit_ptr;
  logic [9:0] publish_ptr;
  logic [9:0] rd_ptr;
  logic [9:0] used;
  logic [9:0] stored;
  logic [9:0] published;

  assign used = wr_ptr - rd_ptr;
  assign stored = commit_ptr - rd_ptr;
  assign published = publish_ptr - rd_ptr;

  // ==========================================================================
  // Bank access
  // ==========================================================================

  logic        held_valid;
  logic [63:0] held_data;
  logic [8:0]  held_addr;
  logic        rd_issue;
  logic        clash;
  logic        direct_write;
  logic [1:0]  slot_full;
  logic [1:0]  slot_move;
  logic        slot_free;

  // A bank is read again only once its last beat leaves its pin register,
  // at the latest in the cycle of the read. That check includes up_tready,
  // which lets the two pin registers and the output register alone keep
  // up one beat a cycle.
  assign room = used < 10'd508;
  assign slot_free = !slot_full[rd_ptr[0]] || slot_move[rd_ptr[0]];
  assign rd_issue = !bist_en && (stored != 10'd0) && (published != 10'd0) && slot_free;

  // A read and a write on one bank: the read goes first and the write is
  // held for a cycle. The read pointer has then moved to the other bank, so
  // the held beat is always written in the next cycle, beside a new beat
  // for the other bank if one comes.
  assign clash = in_valid && rd_issue && (wr_ptr[0] == rd_ptr[0]);
  assign direct_write = in_valid && !clash;

  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0]       bank_held;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][63:0] bank_wdata;
  logic [1:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = rd_issue && (rd_ptr[0] == 1'(b));
      bank_held[b] = held_valid && (held_addr[0] == 1'(b));
      bank_write[b] = bank_held[b] || (direct_write && (wr_ptr[0] == 1'(b)));
      bank_wdata[b] = bank_held[b] ? held_data : in_data;
      if (bank_read[b]) begin
        bank_addr[b] = rd_ptr[8:1];
      end else if (bank_held[b]) begin
        bank_addr[b] = held_addr[8:1];
      end else begin
        bank_addr[b] = wr_ptr[8:1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      commit_ptr <= '0;
      publish_ptr <= '0;
      rd_ptr <= '0;
      held_valid <= 1'b0;
      held_addr <= '0;
    end else begin
      if (drop) begin
        wr_ptr <= publish_ptr;
        commit_ptr <= publish_ptr;
      end else begin
        if (in_valid) begin
          wr_ptr <= wr_ptr + 10'd1;
        end
        commit_ptr <= commit_ptr + 10'(direct_write) + 10'(held_valid);
      end
      if (in_valid && in_last) begin
        publish_ptr <= wr_ptr + 10'd1;
      end
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 10'd1;
      end
      held_valid <= clash && !drop;
      if (clash) begin
        held_addr <= wr_ptr[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clash) begin
      held_data <= in_data;
    end
  end

  sram_256x64 u_bank0 (
    .clk        (clk),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Registered at the macro pins with nothing between, because the macro's
  // clock-to-output takes most of the cycle at the slow corner. The macro
  // holds its output between reads, so these registers load every cycle.
  logic [1:0][63:0] bank_q;

  always_ff @(posedge clk) begin
    bank_q <= bank_rdata;
  end

  assign bist_rdata = bank_q;

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Beats leave the pin registers in order, so the next one is always in
  // the bank given by out_bank. The trailer bypasses the banks and follows
  // once they are empty.
  logic       read_1;
  logic       bank_1;
  logic       out_bank;
  logic       out_free;
  logic       move;
  logic       tail_push;

  assign out_free = !up_tvalid || up_tready;
  assign move = out_free && slot_full[out_bank];
  assign tail_push = tail_valid && out_free && (used == 10'd0) && (slot_full == 2'b00) && !read_1;
  assign tail_taken = tail_push;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_move[b] = move && (out_bank == 1'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      bank_1 <= 1'b0;
      slot_full <= '0;
      out_bank <= 1'b0;
      up_tvalid <= 1'b0;
      up_tlast <= 1'b0;
      up_tdata <= '0;
    end else begin
      read_1 <= rd_issue;
      bank_1 <= rd_ptr[0];
      for (int b = 0; b < 2; b++) begin
        if (read_1 && (bank_1 == 1'(b))) begin
          slot_full[b] <= 1'b1;
        end else if (slot_move[b]) begin
          slot_full[b] <= 1'b0;
        end
      end
      if (move) begin
        out_bank <= !out_bank;
        up_tvalid <= 1'b1;
        up_tlast <= 1'b0;
        up_tdata <= bank_q[out_bank];
      end else if (tail_push) begin
        up_tvalid <= 1'b1;
        up_tlast <= 1'b1;
        up_tdata <= tail_data;
      end else if (up_tready) begin
        up_tvalid <= 1'b0;
        up_tlast <= 1'b0;
      end
    end
  end

endmodule
