// ----------------------------------------------------------------------
// vsa_tb_pkg.sv: upset requests for the SRAM models
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package vsa_tb_pkg;

  typedef struct {
    string       pattern;
    int unsigned depth;
    int unsigned address;
    int unsigned bit_index;
  } upset_t;

  upset_t upsets[$];
  int     upsets_armed = 0;
  int     upsets_delivered = 0;

  // Request
  function automatic void request_upset(string suffix, int unsigned depth, int unsigned address,
                                        int unsigned bit_index);
    upset_t request;
    request.pattern   = {"*", suffix};
    request.depth     = depth;
    request.address   = address;
    request.bit_index = bit_index;
    upsets.push_back(request);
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
    for (int i = 0; i < upsets.size(); i++) begin
      if (upsets[i].depth == depth && upsets[i].address == address && glob(upsets[i].pattern, normalize(path))) begin
        mask[upsets[i].bit_index] = 1'b1;
        upsets.delete(i);
        upsets_armed--;
        upsets_delivered++;
        return mask;
      end
    end
    return mask;
  endfunction

endpackage
