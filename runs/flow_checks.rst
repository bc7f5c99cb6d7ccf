Flow checks seen failing
========================

The flow through placement stops on a constraint that matches nothing, an
endpoint or input that no constraint times, an illegal macro and an unconnected
supply, and the floorplan check stops on a placed layout that breaks the plan.
Each was run once on a deliberately broken input, outside the repository.

================================  ==================================  ============================================================
Broken input                      Stage                               Message
================================  ==================================  ============================================================
``bist_go`` added to a port list  floorplan (constraints)             ``get_ports bist_go matches nothing``
reset ``set_max_delay`` removed   floorplan (constraints)             ``untimed: rst_n``, ``untimed: s_axi_aresetn``
SINR store moved 2.5 nm           macros                              ``u_sinr_store.macro is off the manufacturing grid``
SINR store overlapping a pair     macros                              refused by the macro placer
macro ``VSS!`` rule removed       power grid                          ``15 supply pins are unconnected``
SINR store turned to R0           floorplan check                     ``the SINR store does not face north``, cells within 10 um
================================  ==================================  ============================================================

The first five runs used a reduced netlist with the same wrappers and instance
names, before the complete RTL existed. The last used the placed two-lane layout.
