# Release 1.2.1 in metal alone: STATUS[3] (ERROR_ANY) and metal revision 1,
# from the spare cells of release 1.2's top. One connection a line:
# instance, pin, net. A pin leaves the net that it is on; a net that the
# layout lacks is created. Names are the netlist's, without escapes.
#
# Bit 3 of the read value is the inverse of _6355_'s output (AO21), whose
# A2 input (_3144_) is low where ACTIVE_BOUNDARY or SHAPE gives the bit a
# one. That input is also pulled low on a read of STATUS with an ERROR bit
# set. _6355_'s B input keeps the bit clear outside a read, so no other
# read select and no enable changes. The ERROR and address flops give only
# QN, so their nets carry the inverted bits.

# address[1:0] == 3
spare_3_nor2_0 A _0650_
spare_3_nor2_0 B _0651_
spare_3_nor2_0 Y error_summary_address_low

# address != STATUS, with _3068_ as address[7:2] == 0
spare_3_nand2_0 A error_summary_address_low
spare_3_nand2_0 B _3068_
spare_3_nand2_0 Y error_summary_status_n

# ERROR[0] | ERROR[1]
spare_1_nand2_0 A _0617_
spare_1_nand2_0 B _0618_
spare_1_nand2_0 Y error_summary_error_low

# ERROR[2]
spare_1_inv_0 A _0409_
spare_1_inv_0 Y error_summary_error_high

# no ERROR bit set
spare_1_nor2_0 A error_summary_error_low
spare_1_nor2_0 B error_summary_error_high
spare_1_nor2_0 Y error_summary_none

# STATUS addressed with an ERROR bit set
spare_1_nor2_1 A error_summary_status_n
spare_1_nor2_1 B error_summary_none
spare_1_nor2_1 Y error_summary_read

# _3144_ inverted
spare_1_inv_1 A _3144_
spare_1_inv_1 Y error_summary_select_n

# _3144_ low on that read too: the NOR of the two inputs, each on both pins
spare_1_aoi22_0 A1 error_summary_select_n
spare_1_aoi22_0 A2 error_summary_select_n
spare_1_aoi22_0 B1 error_summary_read
spare_1_aoi22_0 B2 error_summary_read
spare_1_aoi22_0 Y error_summary_select
_6355_ A2 error_summary_select

# ID bit 0 from the revision pair's TIEHI; the TIELO keeps its place, unloaded
u_reg_host.g_revision[0].u_tie.g_low.u_other H revision_0
eco__6201_ A revision_0
