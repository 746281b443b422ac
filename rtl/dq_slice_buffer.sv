// ============================================================================
// dq_slice_buffer.sv: thread banks of the slice in SRAM
// ============================================================================

module dq_slice_buffer
  import dq_pkg::*;
#(
  parameter  int SLICE_ENTRIES = 256,
  localparam int ROW_BITS      = $clog2(SLICE_ENTRIES / 2)
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 rst_n,
  input  logic                                 assertion_enable,

  input  logic [1:0]                           write_thread,
  input  logic                                 write_even,
  input  logic                                 write_odd,
  input  logic [ROW_BITS-1:0]                  write_even_row,
  input  logic [ROW_BITS-1:0]                  write_odd_row,
  input  logic [ENTRY_BITS-1:0]                write_even_data,
  input  logic [ENTRY_BITS-1:0]                write_odd_data,

  input  logic                                 fill_write,
  input  logic [1:0]                           fill_write_thread,
  input  logic                                 fill_write_odd,
  input  logic [ROW_BITS-1:0]                  fill_write_row,
  input  logic [WORD_BITS-1:0]                 fill_write_data,

  input  logic [THREADS-1:0]                   read_even,
  input  logic [THREADS-1:0]                   read_odd,
  input  logic [THREADS-1:0][ROW_BITS-1:0]     read_even_row,
  input  logic [THREADS-1:0][ROW_BITS-1:0]     read_odd_row,
  input  logic [1:0]                           data_thread,
  output logic [ENTRY_BITS-1:0]                read_even_data,
  output logic [ENTRY_BITS-1:0]                read_odd_data
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Each half-row group of a bank (even low, even high, odd low, odd high)
  // stands in ROW_RANGES macros, which hold consecutive ranges of rows.
  localparam int ADDRESS_BITS = $clog2(SLICE_SRAM_ROWS);
  localparam int ROW_RANGES   = (SLICE_ENTRIES / 2) / SLICE_SRAM_ROWS;

  if ((ROW_RANGES < 1) || (ROW_RANGES != (1 << $clog2(ROW_RANGES)))
      || (SLICE_ENTRIES != 2 * ROW_RANGES * SLICE_SRAM_ROWS)) begin : g_size_check
    $error("%0d slice entries do not fill a power of two of %0d-row SRAMs", SLICE_ENTRIES, SLICE_SRAM_ROWS);
  end

  logic [THREADS-1:0]                 capture_even;
  logic [THREADS-1:0]                 capture_odd;
  logic [THREADS-1:0]                 fill_even;
  logic [THREADS-1:0]                 fill_odd;
  logic [THREADS-1:0]                 even_lo_write;
  logic [THREADS-1:0]                 odd_lo_write;
  logic [THREADS-1:0][ROW_BITS-1:0]   even_lo_row;
  logic [THREADS-1:0][ROW_BITS-1:0]   odd_lo_row;
  logic [THREADS-1:0][WORD_BITS-1:0]  even_lo_data;
  logic [THREADS-1:0][WORD_BITS-1:0]  odd_lo_data;

  // read data of each bank, and of the banks from each one eastward
  logic [THREADS-1:0][WORD_BITS-1:0]  even_lo_out;
  logic [THREADS-1:0][WORD_BITS-1:0]  even_hi_out;
  logic [THREADS-1:0][WORD_BITS-1:0]  odd_lo_out;
  logic [THREADS-1:0][WORD_BITS-1:0]  odd_hi_out;
  logic [THREADS-1:0][WORD_BITS-1:0]  even_lo_chain;
  logic [THREADS-1:0][WORD_BITS-1:0]  even_hi_chain;
  logic [THREADS-1:0][WORD_BITS-1:0]  odd_lo_chain;
  logic [THREADS-1:0][WORD_BITS-1:0]  odd_hi_chain;

  // ==========================================================================
  // Thread banks
  // ==========================================================================

  // Capture owns the port in a cycle that it writes; the fill is only
  // issued into a half that capture leaves free.
  for (genvar b = 0; b < THREADS; b++) begin : g_bank
    logic [ROW_RANGES-1:0][WORD_BITS-1:0] even_lo_range;
    logic [ROW_RANGES-1:0][WORD_BITS-1:0] even_hi_range;
    logic [ROW_RANGES-1:0][WORD_BITS-1:0] odd_lo_range;
    logic [ROW_RANGES-1:0][WORD_BITS-1:0] odd_hi_range;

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

    // ------------------------------------------------------------------------
    // SRAMs of one row range
    // ------------------------------------------------------------------------

    // A write enables only the macro that holds its row, and a read only
    // the addressed one. Each macro port has a gate of its own, opened only
    // by its access, so no macro sees an edge that it does not use.
    for (genvar r = 0; r < ROW_RANGES; r++) begin : g_rows
      localparam logic [ROW_BITS-1:0] RANGE = ROW_BITS'(r);

      logic even_read;
      logic odd_read;
      logic even_lo_here;
      logic even_hi_here;
      logic odd_lo_here;
      logic odd_hi_here;
      logic even_read_clk;
      logic odd_read_clk;
      logic even_lo_write_clk;
      logic even_hi_write_clk;
      logic odd_lo_write_clk;
      logic odd_hi_write_clk;

      assign even_read    = read_even[b] & in_range(read_even_row[b], RANGE);
      assign odd_read     = read_odd[b] & in_range(read_odd_row[b], RANGE);
      assign even_lo_here = even_lo_write[b] & in_range(even_lo_row[b], RANGE);
      assign even_hi_here = capture_even[b] & in_range(write_even_row, RANGE);
      assign odd_lo_here  = odd_lo_write[b] & in_range(odd_lo_row[b], RANGE);
      assign odd_hi_here  = capture_odd[b] & in_range(write_odd_row, RANGE);

      dq_clock_gate u_gate_even_read (
        .clk       (clk),
        .enable    (even_read),
        .scan_en   (scan_en),
        .gated_clk (even_read_clk)
      );

      dq_clock_gate u_gate_odd_read (
        .clk       (clk),
        .enable    (odd_read),
        .scan_en   (scan_en),
        .gated_clk (odd_read_clk)
      );

      dq_clock_gate u_gate_even_lo_write (
        .clk       (clk),
        .enable    (even_lo_here),
        .scan_en   (scan_en),
        .gated_clk (even_lo_write_clk)
      );

      dq_clock_gate u_gate_even_hi_write (
        .clk       (clk),
        .enable    (even_hi_here),
        .scan_en   (scan_en),
        .gated_clk (even_hi_write_clk)
      );

      dq_clock_gate u_gate_odd_lo_write (
        .clk       (clk),
        .enable    (odd_lo_here),
        .scan_en   (scan_en),
        .gated_clk (odd_lo_write_clk)
      );

      dq_clock_gate u_gate_odd_hi_write (
        .clk       (clk),
        .enable    (odd_hi_here),
        .scan_en   (scan_en),
        .gated_clk (odd_hi_write_clk)
      );

      dq_sram_128x64 u_even_lo (
        .read_clk     (even_read_clk),
        .read_enable  (even_read),
        .read_addr    (read_even_row[b][ADDRESS_BITS-1:0]),
        .read_data    (even_lo_range[r]),
        .write_clk    (even_lo_write_clk),
        .write_enable (even_lo_here),
        .write_addr   (even_lo_row[b][ADDRESS_BITS-1:0]),
        .write_data   (even_lo_data[b])
      );

      dq_sram_128x64 u_even_hi (
        .read_clk     (even_read_clk),
        .read_enable  (even_read),
        .read_addr    (read_even_row[b][ADDRESS_BITS-1:0]),
        .read_data    (even_hi_range[r]),
        .write_clk    (even_hi_write_clk),
        .write_enable (even_hi_here),
        .write_addr   (write_even_row[ADDRESS_BITS-1:0]),
        .write_data   (write_even_data[ENTRY_BITS-1:WORD_BITS])
      );

      dq_sram_128x64 u_odd_lo (
        .read_clk     (odd_read_clk),
        .read_enable  (odd_read),
        .read_addr    (read_odd_row[b][ADDRESS_BITS-1:0]),
        .read_data    (odd_lo_range[r]),
        .write_clk    (odd_lo_write_clk),
        .write_enable (odd_lo_here),
        .write_addr   (odd_lo_row[b][ADDRESS_BITS-1:0]),
        .write_data   (odd_lo_data[b])
      );

      dq_sram_128x64 u_odd_hi (
        .read_clk     (odd_read_clk),
        .read_enable  (odd_read),
        .read_addr    (read_odd_row[b][ADDRESS_BITS-1:0]),
        .read_data    (odd_hi_range[r]),
        .write_clk    (odd_hi_write_clk),
        .write_enable (odd_hi_here),
        .write_addr   (write_odd_row[ADDRESS_BITS-1:0]),
        .write_data   (write_odd_data[ENTRY_BITS-1:WORD_BITS])
      );
    end

    // ------------------------------------------------------------------------
    // Row range of the read data
    // ------------------------------------------------------------------------

    // The data comes the cycle after the read, so the range is registered
    // with the read and selects the data here, beside the macros.
    if (ROW_RANGES > 1) begin : g_range_select
      localparam int RANGE_BITS = $clog2(ROW_RANGES);

      logic [RANGE_BITS-1:0] even_range_q;
      logic [RANGE_BITS-1:0] odd_range_q;

      always_ff @(posedge clk) begin
        if (read_even[b]) begin
          even_range_q <= read_even_row[b][ROW_BITS-1:ADDRESS_BITS];
        end
        if (read_odd[b]) begin
          odd_range_q <= read_odd_row[b][ROW_BITS-1:ADDRESS_BITS];
        end
      end

      assign even_lo_out[b] = even_lo_range[even_range_q];
      assign even_hi_out[b] = even_hi_range[even_range_q];
      assign odd_lo_out[b]  = odd_lo_range[odd_range_q];
      assign odd_hi_out[b]  = odd_hi_range[odd_range_q];
    end else begin : g_range_single
      assign even_lo_out[b] = even_lo_range[0];
      assign even_hi_out[b] = even_hi_range[0];
      assign odd_lo_out[b]  = odd_lo_range[0];
      assign odd_hi_out[b]  = odd_hi_range[0];
    end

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
  // Thread select of the read data
  // ==========================================================================

  // The banks stand in columns from west to east. The thread is selected
  // by a chain of multiplexers that runs from the east bank westward, so
  // that only one entry pair of read data crosses each column.
  assign even_lo_chain[THREADS-1] = even_lo_out[THREADS-1];
  assign even_hi_chain[THREADS-1] = even_hi_out[THREADS-1];
  assign odd_lo_chain[THREADS-1]  = odd_lo_out[THREADS-1];
  assign odd_hi_chain[THREADS-1]  = odd_hi_out[THREADS-1];

  for (genvar b = 0; b < THREADS - 1; b++) begin : g_chain
    logic                 here;
    logic [WORD_BITS-1:0] even_lo_link;
    logic [WORD_BITS-1:0] even_hi_link;
    logic [WORD_BITS-1:0] odd_lo_link;
    logic [WORD_BITS-1:0] odd_hi_link;

    assign here = data_thread == b;

    assign even_lo_link = here ? even_lo_out[b] : even_lo_chain[b+1];
    assign even_hi_link = here ? even_hi_out[b] : even_hi_chain[b+1];
    assign odd_lo_link  = here ? odd_lo_out[b] : odd_lo_chain[b+1];
    assign odd_hi_link  = here ? odd_hi_out[b] : odd_hi_chain[b+1];

    // Synthesis would rebuild the chain as one select at the west end,
    // which brings every bank's data across the columns west of it. With
    // two columns a bank, each link is kept as a net of its own, so that
    // it is built and placed beside its bank.
    if (ROW_RANGES > 1) begin : g_kept
      (* keep *) logic [WORD_BITS-1:0] even_lo_stage;
      (* keep *) logic [WORD_BITS-1:0] even_hi_stage;
      (* keep *) logic [WORD_BITS-1:0] odd_lo_stage;
      (* keep *) logic [WORD_BITS-1:0] odd_hi_stage;

      assign even_lo_stage    = even_lo_link;
      assign even_hi_stage    = even_hi_link;
      assign odd_lo_stage     = odd_lo_link;
      assign odd_hi_stage     = odd_hi_link;
      assign even_lo_chain[b] = even_lo_stage;
      assign even_hi_chain[b] = even_hi_stage;
      assign odd_lo_chain[b]  = odd_lo_stage;
      assign odd_hi_chain[b]  = odd_hi_stage;
    end else begin : g_free
      assign even_lo_chain[b] = even_lo_link;
      assign even_hi_chain[b] = even_hi_link;
      assign odd_lo_chain[b]  = odd_lo_link;
      assign odd_hi_chain[b]  = odd_hi_link;
    end
  end

  assign read_even_data = {even_hi_chain[0], even_lo_chain[0]};
  assign read_odd_data  = {odd_hi_chain[0], odd_lo_chain[0]};

  // ==========================================================================
  // Row ranges
  // ==========================================================================

  function automatic logic in_range(input logic [ROW_BITS-1:0] row, input logic [ROW_BITS-1:0] range);
    return (row >> ADDRESS_BITS) == range;
  endfunction

endmodule
