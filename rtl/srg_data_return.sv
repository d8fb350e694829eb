// Input stage and skid register of the data return port, with their memory writes.

module srg_data_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         ports_open,
  // data return port
  input  logic         cdat_valid,
  output logic         cdat_ready,
  input  logic         cdat_kind,
  input  logic [4:0]   cdat_index,
  input  logic         cdat_beat,
  input  logic [255:0] cdat_data,
  // beats for the fetch logic
  output logic         stage_valid,
  output logic         stage_first,       // first cycle of the beat in the stage
  output logic         stage_kind,
  output logic [4:0]   stage_index,
  output logic         stage_beat,
  output logic [255:0] stage_data,
  output logic         skid_valid,
  output logic         skid_kind,
  output logic [4:0]   skid_index,
  output logic         skid_beat,
  output logic [255:0] skid_data,
  // fetch decisions of this cycle
  input  logic         staging_read,
  input  logic         writeback_read,
  input  logic         skid_keep,         // skid beat waits to go to D2H Data
  input  logic         skid_direct,
  input  logic         stage_direct,
  input  logic         stage_keep,        // stage beat waits to go to D2H Data
  // memory writes
  output logic         staging_write,
  output logic [5:0]   staging_write_addr,
  output logic [255:0] staging_wdata,
  output logic         writeback_write,
  output logic [5:0]   writeback_write_addr,
  output logic [255:0] writeback_wdata,
  // WBB changes wait for eviction beats
  output logic         evict_hold
);

  localparam logic SOURCE_STAGING   = 1'b0;
  localparam logic SOURCE_WRITEBACK = 1'b1;

  logic cdat_ready_q;
  logic cdat_take;

  assign cdat_take  = cdat_valid && cdat_ready;
  assign cdat_ready = cdat_ready_q && !rst;

  // MEMORY PORT ARBITRATION
  // Reads win both memories and the skid register writes before the stage. A stage
  // beat that loses moves to the skid register only while it is empty, so an emptied
  // skid register stays empty for a cycle and cdat_ready shows every beat that waits.
  logic skid_to_staging;
  logic skid_to_writeback;
  logic stage_to_staging;
  logic stage_to_writeback;
  logic stage_leave;
  logic stage_to_skid;
  logic stage_hold;
  logic skid_leave;

  assign skid_to_staging   = skid_valid && (skid_kind == SOURCE_STAGING) && !staging_read && !skid_keep;
  assign skid_to_writeback = skid_valid && (skid_kind == SOURCE_WRITEBACK) && !writeback_read;
  assign skid_leave        = skid_direct || skid_to_staging || skid_to_writeback;

  assign stage_to_staging   = stage_valid && (stage_kind == SOURCE_STAGING) && !stage_direct && !stage_keep && !staging_read && !skid_to_staging;
  assign stage_to_writeback = stage_valid && (stage_kind == SOURCE_WRITEBACK) && !writeback_read && !skid_to_writeback;
  assign stage_leave        = stage_direct || stage_to_staging || stage_to_writeback;
  assign stage_to_skid      = stage_valid && !stage_leave && !skid_valid;
  assign stage_hold         = stage_valid && !stage_leave && skid_valid;

  // INPUT STAGE
  // A beat is taken only while the skid register is empty, and then the stage always
  // empties in the same cycle, so it never holds a beat when a new one arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= cdat_take || stage_hold;
      stage_first <= cdat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cdat_take) begin
      stage_kind  <= cdat_kind;
      stage_index <= cdat_index;
      stage_beat  <= cdat_beat;
      stage_data  <= cdat_data;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= stage_to_skid || (skid_valid && !skid_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_to_skid) begin
      skid_kind  <= stage_kind;
      skid_index <= stage_index;
      skid_beat  <= stage_beat;
      skid_data  <= stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cdat_ready_q <= 1'b0;
    end else begin
      cdat_ready_q <= ports_open && !(stage_to_skid || (skid_valid && !skid_leave));
    end
  end

  // MEMORY WRITES
  assign staging_write      = skid_to_staging || stage_to_staging;
  assign staging_write_addr = skid_to_staging ? {skid_index, skid_beat} : {stage_index, stage_beat};
  assign staging_wdata      = skid_to_staging ? skid_data : stage_data;

  assign writeback_write      = skid_to_writeback || stage_to_writeback;
  assign writeback_write_addr = skid_to_writeback ? {skid_index, skid_beat} : {stage_index, stage_beat};
  assign writeback_wdata      = skid_to_writeback ? skid_data : stage_data;

  // EVICTION HOLD
  // wbb_ready is a register, so the hold for the cycle after a handshake comes from
  // the pins. It lasts until the cycle after the beat is written, when its report has
  // reached the WBB copy.
  logic handshake_evict;
  logic stage_evict;
  logic skid_evict;

  assign handshake_evict = cdat_take && (cdat_kind == SOURCE_WRITEBACK);
  assign stage_evict     = stage_valid && (stage_kind == SOURCE_WRITEBACK);
  assign skid_evict      = skid_valid && (skid_kind == SOURCE_WRITEBACK);
  assign evict_hold = handshake_evict || stage_evict || skid_evict;

endmodule
