# EXTRACTION IN A SESSION OF ITS OWN
# Extraction orders each net's wire again as one path from its driver, and a
# database written after it carries that encoding. The detailed router does
# not read it back at the off-grid jogs of its own wires at the SRAM pins
# (DRT-1010 on 42 nets of the per-plane tolerance ECO, whose rounds had
# extracted in the same session). An ECO round therefore extracts here, from
# the database that it reads, and only reads the SPEF that this writes.
set corner $::env(EXTRACT_CORNER)
set spef $::env(EXTRACT_SPEF)
set ::extract_only 1
read_db $::env(EXTRACT_DB)
source [file join [file dirname [info script]] extract.tcl]
