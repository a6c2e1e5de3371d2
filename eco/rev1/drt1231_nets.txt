# Nets that detailed_route named in DRT-1231 (a pin without an access point)
# on the recorded runs of eco/rev1/patch.tcl; they lose their wires with the
# changed nets. One net a line, in the database's spelling.
lanes\[2\].receiver/_0065_
