# meq_slice_eco1.points    Compare points that ECO 1 changes
#
# The points of the patched cones, as the equivalence checker names them: the ECO's netlist against its
# start's differs at these, at the clock and next state of each spare flop that the ECO took (from its
# spare record), and nowhere else (tools/eco_points.py).
u_lane0.cfg_lms_en
u_lane1.cfg_lms_en
u_lane2.cfg_lms_en
u_lane3.cfg_lms_en
u_csr.read_data[2]$_DFF_P_:data
u_csr.read_data[3]$_DFF_P_:data
u_csr.read_data[4]$_DFF_P_:data
u_csr.read_data[5]$_DFF_P_:data
u_csr.read_data[8]$_DFF_P_:data
