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
24 outputs share the five pads of a rail equally. In the side figure, the six transmit outputs of a side return
through the one pad of that rail between their two ports, and the other sides do not help. The extra IOVDD
(east) and IOVSS (north) stand at the keep-out ends of their rows, away from the transmit groups, so the side
figure leaves them out.

Assumptions and budget
----------------------

=============================  ==============================================================================
Item                           Value
=============================  ==============================================================================
load                           10 pF on each output
supply inductance              3.5 nH for each supply connection of the QFN-88 (a bond wire of about 3 mm
                               from the 2.5 mm die to the leads at about 1 nH/mm, and 0.5 nH of lead and
                               board land), mutual inductance neglected
I/O supply pads                five IOVDD and five IOVSS: one pair a side, plus IOVDD east and IOVSS north
budget                         400 mV on each rail, half of the 0.8 V input-low threshold of a 3.3 V board
                               receiver, so that a quiet low output never reaches it
edges                          kit Liberty of the pad cells, typical (3.3 V), slow (3.0 V) and fast (3.6 V)
                               views, input slew 0.1 ns, interpolated to 10 pF
=============================  ==============================================================================

On-die decoupling between IOVDD and IOVSS, and the slowing of the edges by the noise itself, would both lower
the figures and are left out. The supply inductance is an assumption and must be replaced by the package's
figure when the package drawing is fixed.

Result
------

The script ``scripts/switching_estimate.py`` holds these constants and computes the figures. It exits with an
error when a figure exceeds the budget or when a load lies outside the Liberty points.

=====================  ========  ======  =======  ======  ===========  ==========  ==========
Cell                   View      Edge    t_r      i_peak  di/dt        Ring        Side
                                         (ns)     (mA)    (mA/ns)      (mV)        (mV)
=====================  ========  ======  =======  ======  ===========  ==========  ==========
``IOPadOut16mA``       typical   rise    2.45     14.8    6.74         113         142
``IOPadOut16mA``       typical   fall    2.26     16.0    7.86         132         165
``IOPadOut16mA``       slow      fall    3.55     9.3     2.92         49          61
``IOPadOut16mA``       fast      rise    1.73     22.9    14.69        247         309
``IOPadOut16mA``       fast      fall    1.61     24.5    16.90        284         355
``IOPadOut30mA``       typical   rise    1.62     22.4    15.31        257         321
``IOPadOut30mA``       fast      rise    1.18     33.5    31.57        530         663
=====================  ========  ======  =======  ======  ===========  ==========  ==========

The worked case is the 16 mA cell at the typical view, falling: 1.1 x 10 pF x 3.3 V / 2.26 ns = 16.0 mA, which
rises in 0.9 x 2.26 ns, so di/dt = 7.86 mA/ns. On one pad with six outputs that is 3.5 nH x 6 x 7.86 mA/ns =
165 mV, and shared by five pads 3.5 nH x 24 x 7.86 mA/ns / 5 = 132 mV.

Decisions:

* The transmit cell is ``sg13g2_IOPadOut16mA``. Its worst figure is 355 mV (fast view, side figure) against
  400 mV. The 30 mA cell reaches 663 mV and gains only 0.16 ns of output delay at the slow corner.
* Five IOVDD and five IOVSS pads are kept. The side figure needs one pad per rail on every side, four in all,
  and the ring figure needs ⌈24 x 16.90 x 3.5 / 400⌉ = 4. The fifth pad of each rail is margin. The package
  fixes 18 supply pads, and the eight core supply pads are not traded for more I/O supply pads.

The estimate leaves 45 mV at the fast view in the side figure. A package inductance above 3.9 nH per connection
would exceed the budget there, and the script fails for it (for example ``--inductance-nh 5`` gives 507 mV and
exits with an error).

The script was seen to fail on bad inputs: the 30 mA cell (663 mV), 5 nH (507 mV), three pads per rail, and a
20 pF load outside the Liberty points. It runs with::

    python3 scripts/switching_estimate.py
