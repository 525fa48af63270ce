// ----------------------------------------------------------------------
// vsa_tb_pkg.sv: upset requests for the SRAM models
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package vsa_tb_pkg;

  // One entry per request in parallel queues, because Icarus has no unpacked structs
  string       upset_pattern[$];
  int unsigned upset_depth[$];
  int unsigned upset_address[$];
  int unsigned upset_bit[$];
  int          upsets_armed = 0;
  int          upsets_delivered = 0;

  // Request
  function automatic void request_upset(string suffix, int unsigned depth, int unsigned address,
                                        int unsigned bit_index);
    upset_pattern.push_back({"*", suffix});
    upset_depth.push_back(depth);
    upset_address.push_back(address);
    upset_bit.push_back(bit_index);
    upsets_armed++;
  endfunction

  // Hierarchy names of flattened netlists carry escapes and trailing blanks
  function automatic string normalize(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, string'(path[i])};
      end
    end
    return result;
  endfunction

  // Wildcard match, '*' standing for any text
  function automatic bit glob(string pattern, string text);
    int p = 0;
    int t = 0;
    int star = -1;
    int resume = 0;
    while (t < text.len()) begin
      if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        resume = t;
        p++;
      end else if (p < pattern.len() && pattern[p] == text[t]) begin
        p++;
        t++;
      end else if (star >= 0) begin
        p = star + 1;
        resume++;
        t = resume;
      end else begin
        return 1'b0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*") begin
      p++;
    end
    return p == pattern.len();
  endfunction

  // One-shot bit mask for a read of this instance and address
  function automatic logic [63:0] upset_mask(string path, int unsigned depth, int unsigned address);
    logic [63:0] mask = '0;
    if (upsets_armed == 0) begin
      return mask;
    end
    for (int i = 0; i < upset_pattern.size(); i++) begin
      if (upset_depth[i] == depth && upset_address[i] == address
          && glob(upset_pattern[i], normalize(path))) begin
        mask[upset_bit[i]] = 1'b1;
        upset_pattern.delete(i);
        upset_depth.delete(i);
        upset_address.delete(i);
        upset_bit.delete(i);
        upsets_armed--;
        upsets_delivered++;
        return mask;
      end
    end
    return mask;
  endfunction

endpackage
