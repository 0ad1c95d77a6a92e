# Metal that the fill step of commit ee4b570 added to release 4.0's streamed
# layout before fill (flow/makalu/fill.py read it then as
# flow/makalu/metal_patch.txt): layer, datatype, box in um. The router put
# net _15136_'s Via1_YY and Via2_YX on x 1581.120 and its wire on
# x 1581.115, and the two 5 nm jogs on the wire's east edge lie 0.2099 um
# from the corner where its west edge meets the horizontal wire. The kit's
# deck reads that as M2.b (space or notch under 0.21 um); the router's own
# check does not. The box squares the east edge off at x 1581.225 within
# the net's own polygon, so no connection changes. Later layouts route that
# area differently, so the flow no longer reads this file.
10 0 1581.215 964.350 1581.225 964.595
