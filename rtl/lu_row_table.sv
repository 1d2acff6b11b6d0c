// ----------------------------------------------------------------------------
// lu_row_table.sv  Row table, one page of 64 entries per bank
// ----------------------------------------------------------------------------

module lu_row_table (
  input  logic       clk,

  // ingress page writes
  input  logic       load_valid,
  input  logic       load_page,
  input  logic [5:0] load_index,
  input  logic [4:0] load_entry,

  // pivot swaps
  input  logic       swap_valid,
  input  logic       swap_page,
  input  logic [5:0] swap_index_a,
  input  logic [4:0] swap_entry_a,
  input  logic [5:0] swap_index_b,
  input  logic [4:0] swap_entry_b,

  // factoring read port
  input  logic       factor_page,
  input  logic [5:0] factor_index,
  output logic [4:0] factor_entry,

  // drain read port
  input  logic       drain_page,
  input  logic [5:0] drain_index,
  output logic [4:0] drain_entry
);

  logic [4:0] entries [2][64];

  // Entries of slots that were never loaded are never read, so the
  // table needs no reset.
  always_ff @(posedge clk) begin
    for (int page = 0; page < 2; page++) begin
      for (int index = 0; index < 64; index++) begin
        if (swap_valid && swap_page == page[0] && swap_index_a == index[5:0]) begin
          entries[page][index] <= swap_entry_a;
        end else if (swap_valid && swap_page == page[0] && swap_index_b == index[5:0]) begin
          entries[page][index] <= swap_entry_b;
        end else if (load_valid && load_page == page[0] && load_index == index[5:0]) begin
          entries[page][index] <= load_entry;
        end
      end
    end
  end

  assign factor_entry = entries[factor_page][factor_index];
  assign drain_entry  = entries[drain_page][drain_index];

endmodule
