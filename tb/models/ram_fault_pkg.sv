package ram_fault_pkg;

  // STUCK-AT FAULT
  bit fault_on = 1'b0;
  string fault_macro = "";   // suffix of the macro instance name as %m prints it
  int fault_addr = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // The suffix must start at a hierarchy boundary.
  function automatic bit instance_matches(string instance_name);
    int offset;
    offset = instance_name.len() - fault_macro.len();
    if (fault_macro.len() == 0 || offset < 0)
      return 1'b0;
    if (instance_name.substr(offset, instance_name.len() - 1) != fault_macro)
      return 1'b0;
    return offset == 0 || instance_name[offset - 1] == ".";
  endfunction

  function automatic bit fault_hit(string instance_name, int addr, int width);
    return fault_on && addr == fault_addr && fault_bit >= 0 && fault_bit < width && instance_matches(instance_name);
  endfunction

endpackage
