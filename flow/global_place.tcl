# Global placement
source flow/libraries.tcl
source flow/scan.tcl
set out $::env(OUT)
read_db $out/pdn.odb
set_parasitics
read_sdc $::env(SDC)

# Limit fanout in the flow
# Without a limit the repair buffers a net of thousands of loads, such as scan_en, as one long chain.
set_max_fanout 32 [current_design]

# Place the standard cells
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains by location
stitch_scan_chains $::env(SCAN_CHAINS)

# Place the spare groups and set the revision cells side by side
source flow/spares.tcl
place_spares $::env(SPARE_PITCH) $::env(SPARE_HALO)
place_revision_cells
global_connect

write_db $out/global_place.odb
