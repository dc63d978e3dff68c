# Two bad stubs from the slow corner's stub: one that also defines the 16 mA
# output pad with a 1 ns arc, and one with the placeholder library's 1.8 V,
# 25 C and voltage map. Usage: generate.py STUB OUT_FOLDER
import sys
from pathlib import Path

PAD = """
  cell (sg13g2_IOPadOut16mA) {
    area : 14400;
    dont_touch : true;
    dont_use : true;
    pg_pin (iovdd) {
      pg_type : primary_power;
      voltage_name : "iovdd";
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
      voltage_name : "iovss";
    }
    pg_pin (vdd) {
      pg_type : primary_power;
      voltage_name : "vdd";
    }
    pg_pin (vss) {
      pg_type : primary_ground;
      voltage_name : "vss";
    }
    pin (c2p) {
      direction : input;
      capacitance : 0.004;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
      timing () {
        related_pin : "c2p";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("1.0"); }
        cell_fall (scalar) { values ("1.0"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }
  }
}
"""
PLACEHOLDER = [("voltage_map (vdd, 1.08)", "voltage_map (vdd, 1.2)"),
               ("voltage_map (iovdd, 3)", "voltage_map (iovdd, 3.3)"),
               ("nom_temperature : 125", "nom_temperature : 25"),
               ("nom_voltage : 1.08", "nom_voltage : 1.8"),
               ("temperature : 125", "temperature : 25"),
               ("voltage : 1.08", "voltage : 1.8")]

stub_path = Path(sys.argv[1])
stub = stub_path.read_text()
out = Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

redefined = stub.rstrip().removesuffix("}").rstrip() + "\n" + PAD
(out / "redefined_pad.lib").write_text(redefined.replace(stub_path.stem, "redefined_pad"))

wrong = stub.replace(stub_path.stem, "wrong_corner")
for old, new in PLACEHOLDER:
    if old not in wrong:
        sys.exit(f"{stub_path}: no '{old}' to replace")
    wrong = wrong.replace(old, new)
(out / "wrong_corner.lib").write_text(wrong)
print(f"{out}: redefined_pad.lib, wrong_corner.lib")
