yosys -import

# Kit cells and SRAMs stay black boxes, with their pin directions.
read_liberty -lib -ignore_miss_func $::env(ECO_CELL_LIB)
foreach lib $::env(ECO_MACRO_LIBS) {
  read_liberty -lib -ignore_miss_func $lib
}
read_verilog -defer $::env(ECO_NETLIST)
hierarchy -top ple_core
# Synthesis keeps every module, and the comparison wants one flat namespace.
setattr -mod -unset keep_hierarchy *
flatten -separator /
write_json $::env(ECO_JSON)
