# ------------------------------------------------------------------------------
# patch.txt   Spare-cell wiring of ECO c in the frozen partition
# ------------------------------------------------------------------------------
# Each line takes one pin off its net and puts it on another: INSTANCE PIN NET.
# A net that does not exist is created. In the base, u_cellmap/_344_ is the
# drop term of the cell map, which is the offset register's ~offset_range_ok
# ORed with the image window's terms; _614_/B is its only load. ECO c ORs the
# near term into it:
#
#   near = offset_range[13:3] == 0 = AND of the registers' QN outputs
#   drop = _344_ | near
#
# QN of offset_range[i] is u_cellmap/_0NN_ with NN = 56 + i, and the inverters
# _590_ and _591_ give the true bits 4 and 5 (_322_, _323_).

# first level, pairs of QN
spare_image_0   A   u_backend/u_cellmap/_069_
spare_image_0   B   u_backend/u_cellmap/_068_
spare_image_1   A   u_backend/u_cellmap/_067_
spare_image_1   B   u_backend/u_cellmap/_066_
spare_image_2   A   u_backend/u_cellmap/_065_
spare_image_2   B   u_backend/u_cellmap/_064_
spare_image_3   A   u_backend/u_cellmap/_063_
spare_image_3   B   u_backend/u_cellmap/_062_
spare_image_0   Y   eco_c_range_13_12
spare_image_1   Y   eco_c_range_11_10
spare_image_2   Y   eco_c_range_9_8
spare_image_3   Y   eco_c_range_7_6

# second level, zero over four bits, and bits 5 and 4 from the true outputs
spare_image_4   A   eco_c_range_13_12
spare_image_4   B   eco_c_range_11_10
spare_image_5   A   eco_c_range_9_8
spare_image_5   B   eco_c_range_7_6
spare_image_7   A   u_backend/u_cellmap/_323_
spare_image_7   B   u_backend/u_cellmap/_322_
spare_image_4   Y   eco_c_zero_13_10
spare_image_5   Y   eco_c_zero_9_6
spare_image_7   Y   eco_c_zero_5_4

# third level
spare_image_14  A   eco_c_zero_13_10
spare_image_14  B   eco_c_zero_9_6
spare_image_15  A   eco_c_zero_5_4
spare_image_15  B   u_backend/u_cellmap/_059_
spare_image_14  Y   eco_c_zero_13_6
spare_image_15  Y   eco_c_zero_5_3

# drop term, the AO22 used as an OR with _344_ on both pins of its second pair
spare_image_8   A1  eco_c_zero_13_6
spare_image_8   A2  eco_c_zero_5_3
spare_image_8   B1  u_backend/u_cellmap/_344_
spare_image_8   B2  u_backend/u_cellmap/_344_
spare_image_8   Y   eco_c_drop
u_backend/u_cellmap/_614_  B  eco_c_drop
