=================================
Narew-RIP Spline Unit Schedule
=================================

-------------
1  Schedule
-------------

The spline unit computes one pose with 125 products on 6 shared 18 x 18
multipliers and accepts a new request every 22 cycles. Cycles are counted from
the issue handshake (cycle 0). A product in cycle t reads its operands in
cycle t, and its rounded sum can be read from cycle (last product) + 3. The
register of a sum holds it for one interval, until the next request
overwrites it. A multiplier runs one product in each cycle modulo the
interval, so the requests in flight never meet on a multiplier.

The figures of the schedule are listed below.

==========================  ===========================================================================
Figure                      Value
==========================  ===========================================================================
Multipliers                 6
Issue interval I            22 cycles
Multiplier latency          3 cycles
Knot reads                  cycles 6 to 9, deltas taken from the read data in the cycle after each read
Basis weights loaded        cycle 7
Reference pose read         cycles 18 to 39
``pose_valid`` of the unit  cycle 42
Fixed register stages       7
Latency L                   49 cycles
L + 3 I                     115 cycles
Full-rate group size        114 points
Multiplier occupancy        94.7 % (125 of 132 slots)
==========================  ===========================================================================

------------
2  Products
------------

Operands are named as in the Narew-RIP Interface Specification, section 8.
u, U2 and U3 are the powers of the position, B0 to B3 and C1 to C3 the basis
and cumulative weights, Q0 the quaternion of knot 0, D1 to D3 the deltas and
p0 to p3 the positions of knots 0 to 3, and A the reference rotation. The
matrix entries M are formed from the P products without a multiplier.

Each product of one request is listed below in cycle order.

=====  ==========  =====  ====  =====  ====
Cycle  Multiplier  Sign   Left  Right  Sum
=====  ==========  =====  ====  =====  ====
1      0           plus   u     u      U2
4      0           plus   u     U2     U3
8      1           plus   D1z   C1     H1z
8      2           plus   D1x   C1     H1x
8      4           plus   D1y   C1     H1y
9      2           plus   D2z   C2     H2z
9      3           plus   D2x   C2     H2x
9      4           plus   D2y   C2     H2y
10     1           plus   D3x   C3     H3x
10     2           plus   D3z   C3     H3z
10     3           plus   B0    p0y    Posy
10     4           plus   D3y   C3     H3y
11     2           minus  H1z   H1z    W1
11     3           plus   B3    p3y    Posy
12     2           minus  H1x   H1x    W1
12     3           plus   B1    p1y    Posy
13     2           minus  H1y   H1y    W1
13     3           plus   B2    p2y    Posy
17     2           plus   W1    Q0y    Fy
17     3           minus  H3x   H3x    W3
17     5           minus  H2z   H2z    W2
18     1           plus   Q0x   H1y    Fz
18     2           minus  Q0x   H1z    Fy
18     3           minus  H3z   H3z    W3
18     4           plus   Q0y   H1z    Fx
18     5           minus  H2y   H2y    W2
19     0           minus  H3z   H2z    Gw
19     1           plus   Q0w   H1z    Fz
19     2           plus   Q0z   H1x    Fy
19     3           minus  H3y   H3y    W3
19     4           minus  Q0z   H1y    Fx
19     5           minus  H2x   H2x    W2
20     0           minus  H3y   H2y    Gw
20     1           minus  Q0y   H1x    Fz
20     2           plus   H1y   Q0w    Fy
20     3           plus   H3y   H2x    Gz
20     4           plus   Q0w   H1x    Fx
20     5           minus  H2z   H3y    Gx
21     0           minus  H3x   H2x    Gw
21     1           plus   W1    Q0z    Fz
21     2           minus  Q0x   H1x    Fw
21     3           minus  H3x   H2y    Gz
21     4           plus   W1    Q0x    Fx
21     5           plus   H2y   H3z    Gx
22     0           plus   W3    W2     Gw
22     1           plus   B0    p0x    Posx
22     2           minus  H1y   Q0y    Fw
22     3           plus   H3z   W2     Gz
22     4           plus   W3    H2y    Gy
22     5           plus   H2x   W3     Gx
23     1           plus   p1x   B1     Posx
23     2           minus  Q0z   H1z    Fw
23     3           plus   W3    H2z    Gz
23     4           minus  H3z   H2x    Gy
23     5           plus   W2    H3x    Gx
24     1           plus   B2    p2x    Posx
24     2           plus   W1    Q0w    Fw
24     3           plus   B0    p0z    Posz
24     4           plus   H3x   H2z    Gy
25     1           plus   p3x   B3     Posx
25     2           plus   Gw    Fz     Rz
25     3           plus   B1    p1z    Posz
25     4           plus   W2    H3y    Gy
25     5           plus   Gw    Fy     Ry
26     1           plus   Gw    Fx     Rx
26     2           minus  Gx    Fy     Rz
26     3           plus   B2    p2z    Posz
26     4           minus  Gz    Fz     Rw
26     5           plus   Gx    Fz     Ry
27     1           plus   Gz    Fy     Rx
27     2           plus   Gz    Fw     Rz
27     3           plus   B3    p3z    Posz
27     4           plus   Gw    Fw     Rw
27     5           minus  Gz    Fx     Ry
28     0           plus   A01   Posy   T0
28     1           plus   Gx    Fw     Rx
28     2           plus   Gy    Fx     Rz
28     3           plus   A10   Posx   T1
28     4           minus  Gy    Fy     Rw
28     5           plus   Gy    Fw     Ry
29     0           plus   A00   Posx   T0
29     1           minus  Gy    Fz     Rx
29     3           plus   A11   Posy   T1
29     4           minus  Gx    Fx     Rw
29     5           plus   A20   Posx   T2
30     0           plus   A02   Posz   T0
30     3           plus   A12   Posz   T1
30     5           plus   A21   Posy   T2
31     0           plus   Ry    Ry     Pyy
31     1           plus   Rz    Rz     Pzz
31     5           plus   A22   Posz   T2
32     0           plus   Rw    Rz     Pwz
32     5           plus   Ry    Rx     Pxy
33     0           plus   Ry    Rz     Pyz
33     1           plus   Rz    Rx     Pxz
33     5           plus   Ry    Rw     Pwy
34     0           plus   A00   M00    O00
34     1           plus   A10   M00    O10
34     4           plus   A20   M00    O20
34     5           plus   Rx    Rx     Pxx
35     0           plus   A01   M10    O00
35     1           plus   A11   M10    O10
35     4           plus   A21   M10    O20
35     5           plus   Rx    Rw     Pwx
36     0           plus   A02   M20    O00
36     1           plus   A12   M20    O10
36     2           plus   M01   A00    O01
36     3           plus   A10   M01    O11
36     4           plus   A22   M20    O20
36     5           plus   A20   M02    O22
37     0           plus   A02   M22    O02
37     1           plus   A12   M22    O12
37     2           plus   M11   A01    O01
37     3           plus   A11   M11    O11
37     4           plus   A21   M11    O21
37     5           plus   A22   M22    O22
38     0           plus   A01   M12    O02
38     1           plus   A11   M12    O12
38     2           plus   M21   A02    O01
38     3           plus   A12   M21    O11
38     4           plus   A22   M21    O21
38     5           plus   A21   M12    O22
39     0           plus   A00   M02    O02
39     1           plus   A10   M02    O12
39     4           plus   A20   M01    O21
=====  ==========  =====  ====  =====  ====
