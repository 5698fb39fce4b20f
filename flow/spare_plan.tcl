# Spare cells: their types, masters, island mixes and the distance rule. The specification's floorplan section gives the
# reasons. Read by flow/spares.tcl, which places them, and by scripts/check_spares.tcl, which checks the final layout.

# Type name, then the master: RVT, a middle drive strength, none of the flow's dont-use list. ASAP7 has no MUX2, and
# AO22 with an inverter serves as one. The flop is the design's own scan flop type.
set ::spare_masters {
    inv   INVx2_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R
    or2   OR2x2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    dff   SDFHx2_ASAP7_75t_R
}

# Each island's inputs hang on tie cells of its own, at most this many inputs to one tie cell.
set ::spare_tie_master TIELOx1_ASAP7_75t_R
set ::spare_inputs_per_tie 20

# Logic islands sit among the registers and gates, and carry twice the common types and two flops; edge islands cover
# what the logic islands leave further than the distance rule allows, with one of each type.
set ::spare_mixes {
    logic {inv 2 buf 2 nand2 2 nor2 2 and2 1 or2 1 aoi21 1 oai21 1 aoi22 1 oai22 1 xor2 1 xnor2 1 ao22 1 dff 2}
    edge  {inv 1 buf 1 nand2 1 nor2 1 and2 1 or2 1 aoi21 1 oai21 1 aoi22 1 oai22 1 xor2 1 xnor2 1 ao22 1 dff 1}
}
set ::spare_logic_islands 24

# Largest Manhattan distance, in um, from any core site to the nearest spare of each type (the specification derives it
# from the wire that a metal fix may add at 889 ps). Islands are planned to a tighter radius, which leaves room for the
# island's own extent and for legalization.
set ::spare_distance_um 37.0
set ::spare_plan_um 32.0
