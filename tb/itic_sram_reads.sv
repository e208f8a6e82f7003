// Neighbour buffer read check

package itic_sram_reads_pkg;

  int last_word [3] = '{-1, -1, -1};
  int reads = 0;
  int faults = 0;

endpackage

module itic_sram_reads (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  import itic_sram_reads_pkg::*;

  int set_index = -1;
  int bank = -1;

  // Find the set and bank from the instance path
  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key)
        return path.substr(i + key.len(), i + key.len()).atoi();
    end
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    set_index = index_after(path, "g_set[");
    bank = index_after(path, "g_bank[");
    if (set_index < 0 || bank < 0)
      $error("sram reads: no set and bank in %s", path);
  end

  // Check each access at the falling edge, where the pins hold what the bank takes
  // A read must not reach past the last word written into the set, which
  // is the end of its latest capture.
  always @(negedge clk) begin
    int word;
    if (ce === 1'b1 && set_index >= 0) begin
      word = 256 * bank + int'(addr);
      if (we === 1'b1) begin
        last_word[set_index] = word;
      end else begin
        reads++;
        if (we !== 1'b0 || $isunknown(addr) || word > last_word[set_index]) begin
          faults++;
          $error("sram reads: set %0d bank %0d address %h (we %b) reads word %0d, past the last word captured into the set (%0d)",
                 set_index, bank, addr, we, word, last_word[set_index]);
        end
      end
    end
  end

  final begin
    if (set_index == 0 && bank == 0)
      $display("sram reads: %0d neighbour buffer reads, %0d past the last captured word", reads, faults);
  end

endmodule

bind itic_sram itic_sram_reads u_reads (
  .clk  (clk),
  .ce   (ce),
  .we   (we),
  .addr (addr)
);
