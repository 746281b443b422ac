// ============================================================================
// dq_slice_buffer.sv: thread banks of the slice in SRAM
// ============================================================================

module dq_slice_buffer
  import dq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 rst_n,
  input  logic                                 assertion_enable,

  input  logic [1:0]                           write_thread,
  input  logic                                 write_even,
  input  logic                                 write_odd,
  input  logic [6:0]                           write_even_row,
  input  logic [6:0]                           write_odd_row,
  input  logic [ENTRY_BITS-1:0]                write_even_data,
  input  logic [ENTRY_BITS-1:0]                write_odd_data,

  input  logic                                 fill_write,
  input  logic [1:0]                           fill_write_thread,
  input  logic                                 fill_write_odd,
  input  logic [6:0]                           fill_write_row,
  input  logic [WORD_BITS-1:0]                 fill_write_data,

  input  logic [THREADS-1:0]                   read_even,
  input  logic [THREADS-1:0]                   read_odd,
  input  logic [THREADS-1:0][6:0]              read_even_row,
  input  logic [THREADS-1:0][6:0]              read_odd_row,
  input  logic [1:0]                           data_thread,
  output logic [ENTRY_BITS-1:0]                read_even_data,
  output logic [ENTRY_BITS-1:0]                read_odd_data
);

  // ==========================================================================
  // Port control per bank
  // ==========================================================================

  logic [THREADS-1:0]                 capture_even;
  logic [THREADS-1:0]                 capture_odd;
  logic [THREADS-1:0]                 fill_even;
  logic [THREADS-1:0]                 fill_odd;
  logic [THREADS-1:0]                 even_lo_write;
  logic [THREADS-1:0]                 odd_lo_write;
  logic [THREADS-1:0][6:0]            even_lo_row;
  logic [THREADS-1:0][6:0]            odd_lo_row;
  logic [THREADS-1:0][WORD_BITS-1:0]  even_lo_data;
  logic [THREADS-1:0][WORD_BITS-1:0]  odd_lo_data;
  logic [THREADS-1:0][WORD_BITS-1:0]  even_lo_out;
  logic [THREADS-1:0][WORD_BITS-1:0]  even_hi_out;
  logic [THREADS-1:0][WORD_BITS-1:0]  odd_lo_out;
  logic [THREADS-1:0][WORD_BITS-1:0]  odd_hi_out;
  logic [THREADS-1:0]                 even_read_clk;
  logic [THREADS-1:0]                 odd_read_clk;
  logic [THREADS-1:0]                 even_lo_write_clk;
  logic [THREADS-1:0]                 even_hi_write_clk;
  logic [THREADS-1:0]                 odd_lo_write_clk;
  logic [THREADS-1:0]                 odd_hi_write_clk;

  // Capture owns the port in a cycle that it writes; the fill is only
  // issued into a half that capture leaves free.
  for (genvar b = 0; b < THREADS; b++) begin : g_bank
    assign capture_even[b] = write_even & (write_thread == b);
    assign capture_odd[b]  = write_odd & (write_thread == b);
    assign fill_even[b]    = fill_write & (fill_write_thread == b) & ~fill_write_odd;
    assign fill_odd[b]     = fill_write & (fill_write_thread == b) & fill_write_odd;

    assign even_lo_write[b] = capture_even[b] | fill_even[b];
    assign odd_lo_write[b]  = capture_odd[b] | fill_odd[b];
    assign even_lo_row[b]   = capture_even[b] ? write_even_row : fill_write_row;
    assign odd_lo_row[b]    = capture_odd[b] ? write_odd_row : fill_write_row;
    assign even_lo_data[b]  = capture_even[b] ? write_even_data[WORD_BITS-1:0] : fill_write_data;
    assign odd_lo_data[b]   = capture_odd[b] ? write_odd_data[WORD_BITS-1:0] : fill_write_data;

    // Each SRAM port has a gate of its own, opened only by its access, so
    // no macro sees an edge that it does not use.
    dq_clock_gate u_gate_even_read (
      .clk       (clk),
      .enable    (read_even[b]),
      .scan_en   (scan_en),
      .gated_clk (even_read_clk[b])
    );

    dq_clock_gate u_gate_odd_read (
      .clk       (clk),
      .enable    (read_odd[b]),
      .scan_en   (scan_en),
      .gated_clk (odd_read_clk[b])
    );

    dq_clock_gate u_gate_even_lo_write (
      .clk       (clk),
      .enable    (even_lo_write[b]),
      .scan_en   (scan_en),
      .gated_clk (even_lo_write_clk[b])
    );

    dq_clock_gate u_gate_even_hi_write (
      .clk       (clk),
      .enable    (capture_even[b]),
      .scan_en   (scan_en),
      .gated_clk (even_hi_write_clk[b])
    );

    dq_clock_gate u_gate_odd_lo_write (
      .clk       (clk),
      .enable    (odd_lo_write[b]),
      .scan_en   (scan_en),
      .gated_clk (odd_lo_write_clk[b])
    );

    dq_clock_gate u_gate_odd_hi_write (
      .clk       (clk),
      .enable    (capture_odd[b]),
      .scan_en   (scan_en),
      .gated_clk (odd_hi_write_clk[b])
    );

    always_ff @(posedge clk) begin
      if (rst_n && assertion_enable) begin
        assert (!(capture_even[b] && fill_even[b]) && !(capture_odd[b] && fill_odd[b]))
          else $error("bank %0d: capture and fill write one half", b);
        assert (!(even_lo_write[b] && read_even[b] && (even_lo_row[b] == read_even_row[b])))
          else $error("bank %0d: walk reads even row %0d while it is written", b, read_even_row[b]);
        assert (!(odd_lo_write[b] && read_odd[b] && (odd_lo_row[b] == read_odd_row[b])))
          else $error("bank %0d: walk reads odd row %0d while it is written", b, read_odd_row[b]);
      end
    end
  end

  // ==========================================================================
  // Read data of the bank in the read stage
  // ==========================================================================

  assign read_even_data = {even_hi_out[data_thread], even_lo_out[data_thread]};
  assign read_odd_data  = {odd_hi_out[data_thread], odd_lo_out[data_thread]};

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // bank 0

  dq_sram_128x64 u_bank0_even_lo (
    .read_clk     (even_read_clk[0]),
    .read_enable  (read_even[0]),
    .read_addr    (read_even_row[0]),
    .read_data    (even_lo_out[0]),
    .write_clk    (even_lo_write_clk[0]),
    .write_enable (even_lo_write[0]),
    .write_addr   (even_lo_row[0]),
    .write_data   (even_lo_data[0])
  );

  dq_sram_128x64 u_bank0_even_hi (
    .read_clk     (even_read_clk[0]),
    .read_enable  (read_even[0]),
    .read_addr    (read_even_row[0]),
    .read_data    (even_hi_out[0]),
    .write_clk    (even_hi_write_clk[0]),
    .write_enable (capture_even[0]),
    .write_addr   (write_even_row),
    .write_data   (write_even_data[ENTRY_BITS-1:WORD_BITS])
  );

  dq_sram_128x64 u_bank0_odd_lo (
    .read_clk     (odd_read_clk[0]),
    .read_enable  (read_odd[0]),
    .read_addr    (read_odd_row[0]),
    .read_data    (odd_lo_out[0]),
    .write_clk    (odd_lo_write_clk[0]),
    .write_enable (odd_lo_write[0]),
    .write_addr   (odd_lo_row[0]),
    .write_data   (odd_lo_data[0])
  );

  dq_sram_128x64 u_bank0_odd_hi (
    .read_clk     (odd_read_clk[0]),
    .read_enable  (read_odd[0]),
    .read_addr    (read_odd_row[0]),
    .read_data    (odd_hi_out[0]),
    .write_clk    (odd_hi_write_clk[0]),
    .write_enable (capture_odd[0]),
    .write_addr   (write_odd_row),
    .write_data   (write_odd_data[ENTRY_BITS-1:WORD_BITS])
  );

  // bank 1

  dq_sram_128x64 u_bank1_even_lo (
    .read_clk     (even_read_clk[1]),
    .read_enable  (read_even[1]),
    .read_addr    (read_even_row[1]),
    .read_data    (even_lo_out[1]),
    .write_clk    (even_lo_write_clk[1]),
    .write_enable (even_lo_write[1]),
    .write_addr   (even_lo_row[1]),
    .write_data   (even_lo_data[1])
  );

  dq_sram_128x64 u_bank1_even_hi (
    .read_clk     (even_read_clk[1]),
    .read_enable  (read_even[1]),
    .read_addr    (read_even_row[1]),
    .read_data    (even_hi_out[1]),
    .write_clk    (even_hi_write_clk[1]),
    .write_enable (capture_even[1]),
    .write_addr   (write_even_row),
    .write_data   (write_even_data[ENTRY_BITS-1:WORD_BITS])
  );

  dq_sram_128x64 u_bank1_odd_lo (
    .read_clk     (odd_read_clk[1]),
    .read_enable  (read_odd[1]),
    .read_addr    (read_odd_row[1]),
    .read_data    (odd_lo_out[1]),
    .write_clk    (odd_lo_write_clk[1]),
    .write_enable (odd_lo_write[1]),
    .write_addr   (odd_lo_row[1]),
    .write_data   (odd_lo_data[1])
  );

  dq_sram_128x64 u_bank1_odd_hi (
    .read_clk     (odd_read_clk[1]),
    .read_enable  (read_odd[1]),
    .read_addr    (read_odd_row[1]),
    .read_data    (odd_hi_out[1]),
    .write_clk    (odd_hi_write_clk[1]),
    .write_enable (capture_odd[1]),
    .write_addr   (write_odd_row),
    .write_data   (write_odd_data[ENTRY_BITS-1:WORD_BITS])
  );

  // bank 2

  dq_sram_128x64 u_bank2_even_lo (
    .read_clk     (even_read_clk[2]),
    .read_enable  (read_even[2]),
    .read_addr    (read_even_row[2]),
    .read_data    (even_lo_out[2]),
    .write_clk    (even_lo_write_clk[2]),
    .write_enable (even_lo_write[2]),
    .write_addr   (even_lo_row[2]),
    .write_data   (even_lo_data[2])
  );

  dq_sram_128x64 u_bank2_even_hi (
    .read_clk     (even_read_clk[2]),
    .read_enable  (read_even[2]),
    .read_addr    (read_even_row[2]),
    .read_data    (even_hi_out[2]),
    .write_clk    (even_hi_write_clk[2]),
    .write_enable (capture_even[2]),
    .write_addr   (write_even_row),
    .write_data   (write_even_data[ENTRY_BITS-1:WORD_BITS])
  );

  dq_sram_128x64 u_bank2_odd_lo (
    .read_clk     (odd_read_clk[2]),
    .read_enable  (read_odd[2]),
    .read_addr    (read_odd_row[2]),
    .read_data    (odd_lo_out[2]),
    .write_clk    (odd_lo_write_clk[2]),
    .write_enable (odd_lo_write[2]),
    .write_addr   (odd_lo_row[2]),
    .write_data   (odd_lo_data[2])
  );

  dq_sram_128x64 u_bank2_odd_hi (
    .read_clk     (odd_read_clk[2]),
    .read_enable  (read_odd[2]),
    .read_addr    (read_odd_row[2]),
    .read_data    (odd_hi_out[2]),
    .write_clk    (odd_hi_write_clk[2]),
    .write_enable (capture_odd[2]),
    .write_addr   (write_odd_row),
    .write_data   (write_odd_data[ENTRY_BITS-1:WORD_BITS])
  );

  // bank 3

  dq_sram_128x64 u_bank3_even_lo (
    .read_clk     (even_read_clk[3]),
    .read_enable  (read_even[3]),
    .read_addr    (read_even_row[3]),
    .read_data    (even_lo_out[3]),
    .write_clk    (even_lo_write_clk[3]),
    .write_enable (even_lo_write[3]),
    .write_addr   (even_lo_row[3]),
    .write_data   (even_lo_data[3])
  );

  dq_sram_128x64 u_bank3_even_hi (
    .read_clk     (even_read_clk[3]),
    .read_enable  (read_even[3]),
    .read_addr    (read_even_row[3]),
    .read_data    (even_hi_out[3]),
    .write_clk    (even_hi_write_clk[3]),
    .write_enable (capture_even[3]),
    .write_addr   (write_even_row),
    .write_data   (write_even_data[ENTRY_BITS-1:WORD_BITS])
  );

  dq_sram_128x64 u_bank3_odd_lo (
    .read_clk     (odd_read_clk[3]),
    .read_enable  (read_odd[3]),
    .read_addr    (read_odd_row[3]),
    .read_data    (odd_lo_out[3]),
    .write_clk    (odd_lo_write_clk[3]),
    .write_enable (odd_lo_write[3]),
    .write_addr   (odd_lo_row[3]),
    .write_data   (odd_lo_data[3])
  );

  dq_sram_128x64 u_bank3_odd_hi (
    .read_clk     (odd_read_clk[3]),
    .read_enable  (read_odd[3]),
    .read_addr    (read_odd_row[3]),
    .read_data    (odd_hi_out[3]),
    .write_clk    (odd_hi_write_clk[3]),
    .write_enable (capture_odd[3]),
    .write_addr   (write_odd_row),
    .write_data   (write_odd_data[ENTRY_BITS-1:WORD_BITS])
  );

endmodule
