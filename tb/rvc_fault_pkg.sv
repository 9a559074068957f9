// Tag read error injection settings shared by the testbenches and the tag array model.
package rvc_fault_pkg;

  // While tag_flip_enable is 1, every read of tag_flip_address in a tag array whose
  // instance path contains tag_flip_scope returns the stored word XOR tag_flip_mask.
  // The stored word is unchanged. An empty scope selects every tag array.
  logic        tag_flip_enable = 1'b0;
  logic [6:0]  tag_flip_address = '0;
  logic [63:0] tag_flip_mask = '0;
  string       tag_flip_scope = "";

endpackage
