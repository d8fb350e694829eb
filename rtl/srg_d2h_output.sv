// Two-entry D2H Data output.

module srg_d2h_output (
  input  logic         clk,
  input  logic         rst,
  // chunk to send
  input  logic         load,
  input  logic [255:0] load_data,
  input  logic [11:0]  load_uqid,
  input  logic         load_chunk,
  input  logic         load_staging,
  input  logic [4:0]   load_slot,
  output logic [1:0]   count,
  // D2H Data port
  output logic         d2h_dat_valid,
  input  logic         d2h_dat_ready,
  output logic [11:0]  d2h_dat_uqid,
  output logic         d2h_dat_chunk,
  output logic [255:0] d2h_dat_data,
  // a staging line's last chunk has left
  output logic         slot_free,
  output logic [4:0]   slot_free_index
);

  logic         head_valid;
  logic [255:0] head_data;
  logic [11:0]  head_uqid;
  logic         head_chunk;
  logic         head_staging;
  logic [4:0]   head_slot;

  logic         tail_valid;
  logic [255:0] tail_data;
  logic [11:0]  tail_uqid;
  logic         tail_chunk;
  logic         tail_staging;
  logic [4:0]   tail_slot;

  // ENTRY MOVES
  // The fetch logic loads a chunk only when the entries have room without this
  // cycle's transfer, so a load never meets two full entries.
  logic sent;
  logic head_from_tail;
  logic head_from_load;
  logic tail_from_load;

  assign sent           = head_valid && d2h_dat_ready;
  assign head_from_tail = sent && tail_valid;
  assign head_from_load = load && (!head_valid || (sent && !tail_valid));
  assign tail_from_load = load && head_valid && (!sent || tail_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_from_tail || head_from_load || (head_valid && !sent);
      tail_valid <= tail_from_load || (tail_valid && !sent);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_data    <= tail_data;
      head_uqid    <= tail_uqid;
      head_chunk   <= tail_chunk;
      head_staging <= tail_staging;
      head_slot    <= tail_slot;
    end else if (head_from_load) begin
      head_data    <= load_data;
      head_uqid    <= load_uqid;
      head_chunk   <= load_chunk;
      head_staging <= load_staging;
      head_slot    <= load_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_from_load) begin
      tail_data    <= load_data;
      tail_uqid    <= load_uqid;
      tail_chunk   <= load_chunk;
      tail_staging <= load_staging;
      tail_slot    <= load_slot;
    end
  end

  assign count = {1'b0, head_valid} + {1'b0, tail_valid};

  assign d2h_dat_valid = head_valid;
  assign d2h_dat_uqid  = head_uqid;
  assign d2h_dat_chunk = head_chunk;
  assign d2h_dat_data  = head_data;

  assign slot_free       = sent && head_staging && head_chunk;
  assign slot_free_index = head_slot;

endmodule
