Switching estimate
==================

The 24 RMII transmit outputs (``rmii_txd[15:0]`` and ``rmii_tx_en[7:0]``) are launched by one ``clk_ref`` edge
through a balanced tree, so all of them can switch in the same direction within one edge time, for example when
every port ends a frame together. Their load current returns through the package inductance of the I/O supply
pads and moves the chip's IOVDD and IOVSS against the board. A quiet output that stays low carries the IOVSS
bounce to the board receiver as a glitch. This estimate fixes the transmit cell and the number of I/O supply
pads.

Model
-----

Each output charges or discharges 10 pF through its supply. Following Power Distribution and Noise, section
Logic Current Profile, the current is a triangle with a peak of 1.1 C V / t_r over a base of 1.8 t_r, where t_r
is the 10% to 90% output edge. The current rises to its peak in 0.9 t_r, and the noise on a supply connection
of inductance L is L times the summed di/dt of the outputs it returns (Power Distribution and Noise, section
Simultaneous Switching Noise). Rising edges load IOVDD and falling edges IOVSS.

Two sharings bound the result. In the ring figure, the I/O supply rings of the pad frame are continuous and the
24 outputs return through the five pads of a rail in parallel, each carrying a share inverse to its inductance.
In the side figure, the six transmit outputs of a side return through the one pad of that rail between their two
ports, and the other sides do not help. The extra IOVDD (east) and IOVSS (north) stand at the keep-out ends of
their rows, away from the transmit groups, so the side figure leaves them out and takes the side whose pad has
the largest inductance.

Assumptions and budget
----------------------

=============================  ==============================================================================
Item                           Value
=============================  ==============================================================================
load                           10 pF on each output
die and bond pads              2.88 mm square die, bond pad centres 105 um inside the die edge (70 um seal-ring
                               offset and half the 70 um bond pad), positions along each row from the Pad map
package                        QFN-88, 22 leads a side at 0.4 mm pitch centred on the side, each pad bonded to
                               the lead of its own slot, bonds landing on a square 8.3 mm across
supply inductance              1 nH/mm of bond wire, with the wire 1.1 times its straight span for the loop,
                               plus 0.5 nH of lead and board land, mutual inductance neglected
I/O supply pads                five IOVDD and five IOVSS: one pair a side, plus IOVDD east and IOVSS north
budget                         400 mV on each rail, half of the 0.8 V input-low threshold of a 3.3 V board
                               receiver, so that a quiet low output never reaches it
edges                          kit Liberty of the pad cells, typical (3.3 V), slow (3.0 V) and fast (3.6 V)
                               views, input slew 0.1 ns, interpolated to 10 pF
=============================  ==============================================================================

The lead landing is the one that the first estimate took for the 2.5 mm die, a bond wire of about 3 mm beyond
its bond pads, kept so that only the die has changed. On-die decoupling between IOVDD and IOVSS, and the slowing
of the edges by the noise itself, would both lower the figures and are left out. The package geometry and the
inductance per millimetre are assumptions and must be replaced by the package's figures when the package drawing
is fixed.

Bond wires
----------

The script reads the slot and position of every I/O supply pad from the generated pad table, so the wires follow
the final pad ring.

=====================  ======  ====  ========  =========  ========
Pad                    Side    Slot  Position  Wire       L
                                     (um)      (mm)       (nH)
=====================  ======  ====  ========  =========  ========
``u_pad_iovdd_w``      west    10    1287      3.14       3.64
``u_pad_iovss_w``      west    13    1592      3.14       3.64
``u_pad_iovdd_s``      south   10    1287      3.14       3.64
``u_pad_iovss_s``      south   14    1694      3.20       3.70
``u_pad_iovdd_e``      east    8     1099      3.31       3.81
``u_pad_iovss_e``      east    11    1410      3.10       3.60
``u_pad_iovdd_e2``     east    19    2236      3.93       4.43
``u_pad_iovdd_n``      north   8     1058      3.29       3.79
``u_pad_iovss_n``      north   12    1451      3.10       3.60
``u_pad_iovss_n2``     north   20    2251      4.21       4.71
=====================  ======  ====  ========  =========  ========

In parallel the five pads of a rail give 0.768 nH (IOVDD) and 0.762 nH (IOVSS). The side figure takes the east
IOVDD pad (3.81 nH) and the south IOVSS pad (3.70 nH).

Result
------

The script ``scripts/switching_estimate.py`` holds these constants and computes the figures (``make
doc-switching-estimate``). It exits with an error when a figure exceeds the budget, when a load lies outside the
Liberty points, or when a side has no I/O supply pad of a rail in the pad table.

=====================  ========  ======  =======  ======  ===========  ==========  ==========
Cell                   View      Edge    t_r      i_peak  di/dt        Ring        Side
                                         (ns)     (mA)    (mA/ns)      (mV)        (mV)
=====================  ========  ======  =======  ======  ===========  ==========  ==========
``IOPadOut16mA``       typical   rise    2.45     14.8    6.74         124         154
``IOPadOut16mA``       typical   fall    2.26     16.0    7.86         144         175
``IOPadOut16mA``       slow      rise    3.75     8.8     2.61         48          60
``IOPadOut16mA``       slow      fall    3.55     9.3     2.92         53          65
``IOPadOut16mA``       fast      rise    1.73     22.9    14.69        271         336
``IOPadOut16mA``       fast      fall    1.61     24.5    16.90        309         375
``IOPadOut30mA``       typical   rise    1.62     22.4    15.31        282         350
``IOPadOut30mA``       fast      rise    1.18     33.5    31.57        582         721
=====================  ========  ======  =======  ======  ===========  ==========  ==========

The worked case is the 16 mA cell at the fast view, falling: 1.1 x 10 pF x 3.6 V / 1.61 ns = 24.5 mA, which rises
in 0.9 x 1.61 ns, so di/dt = 16.90 mA/ns. On the south IOVSS pad with six outputs that is 3.70 nH x 6 x
16.90 mA/ns = 375 mV, and on the five IOVSS pads in parallel 0.762 nH x 24 x 16.90 mA/ns = 309 mV.

Decisions:

* The transmit cell is ``sg13g2_IOPadOut16mA``. Its worst figure is 375 mV (fast view, falling, south side)
  against 400 mV. The 30 mA cell reaches 721 mV and gains only 0.16 ns of output delay at the slow corner.
* Five IOVDD and five IOVSS pads are kept. The side figure needs one pad per rail on every side, four in all,
  and the ring figure stays below 310 mV with them. The fifth pad of each rail is margin. The package fixes 18
  supply pads, and the eight core supply pads are not traded for more I/O supply pads.

The estimate leaves 25 mV at the fast view in the side figure, where the first estimate, with 3.5 nH for every
connection, left 45 mV. An IOVSS connection above 3.94 nH on a side would exceed the budget there, 0.24 nH
(about 0.2 mm of bond wire) more than the south IOVSS pad has, and the script fails for it (for example
``--inductance-nh 5``, one figure for every connection, gives 507 mV and exits with an error). The pad table is
the frozen pad map's, and the final DEF of run ``bombarral_signoff_05`` places every I/O supply pad at its
position there.

The script was seen to fail on bad inputs (``make doc-switching-estimate-fault``): the 30 mA cell (721 mV),
5 nH a connection (507 mV), a 20 pF load outside the Liberty points, and a pad table without the south IOVSS pad.
It runs with::

    python3 scripts/switching_estimate.py
