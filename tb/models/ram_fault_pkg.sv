package ram_fault_pkg;

  // STUCK-AT FAULT
  bit fault_on = 1'b0;
  string fault_macro = "";   // suffix of the macro instance name as %m prints it
  int fault_addr = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // A netlist keeps the RTL hierarchy in escaped names such as
  // \u_cq/u_macro, and the gate-level bench's flattened copy prefixes each
  // such name with u_, so \u_u_cq.u_macro. Slashes count as hierarchy
  // boundaries, escapes and the extra prefix are dropped before the compare.
  function automatic string hierarchy_of(string instance_name);
    string name;
    string result;
    name = "";
    for (int index = 0; index < instance_name.len(); index++) begin
      if (instance_name[index] == "/")
        name = {name, "."};
      else if (instance_name[index] != "\\" && instance_name[index] != " ")
        name = {name, string'(instance_name[index])};
    end
    result = "";
    for (int index = 0; index < name.len(); index++) begin
      if ((index == 0 || name[index - 1] == ".") && index + 4 <= name.len() && name.substr(index, index + 3) == "u_u_")
        index += 2;
      result = {result, string'(name[index])};
    end
    return result;
  endfunction

  // The suffix must start at a hierarchy boundary.
  function automatic bit instance_matches(string instance_name);
    string name;
    int offset;
    name = hierarchy_of(instance_name);
    offset = name.len() - fault_macro.len();
    if (fault_macro.len() == 0 || offset < 0)
      return 1'b0;
    if (name.substr(offset, name.len() - 1) != fault_macro)
      return 1'b0;
    return offset == 0 || name[offset - 1] == ".";
  endfunction

  function automatic bit fault_hit(string instance_name, int addr, int width);
    return fault_on && addr == fault_addr && fault_bit >= 0 && fault_bit < width && instance_matches(instance_name);
  endfunction

endpackage
