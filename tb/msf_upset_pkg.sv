// Table upset requests
package msf_upset_pkg;

  // Identify copy 0 by a table read made before the cell timer locks
  bit upset_learning;
  bit upset_ready;
  int upset_claims;

  // Request one bit flip, taken by the named copy at its next clock edge
  bit upset_request;
  int upset_copy;
  int upset_entry;
  int upset_bit;

endpackage
