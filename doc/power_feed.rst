Power feed
==========

VDD and VSS enter the macro only on M9. The top of the grid is a mesh of
1.8 um straps in VDD and VSS pairs, 1.6 um apart, repeated every 7.2 um, with
vertical straps on M9 and horizontal straps on M8. The M9 straps are the
supply pins. The chip's flip-chip bumps land on them through the pad layer
above M9, so the chip has no grid of its own over the macro. From the mesh the
M7 straps take the current down to M6, and the M5 and M6 straps carry it to
the cell rails on M1 and M2 and to the SRAMs' M4 bars.

Bumps
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - assumption
   * - bump pitch
     - 43.2 um in rows and columns
   * - arrangement
     - VDD and VSS alternate along every row and every column
   * - pad width
     - 20 um
   * - reference bump
     - VDD, centred on the west strap pair at the south edge of the macro
       (x = 6.86 um, y = 0 on the grid of run r08)
   * - instance pitch in the column
     - a multiple of 86.4 um

Fine-pitch copper pillar bumps, at 40 to 60 um, are used for the core
supplies of mobile application processors. The macro uses the fine end of
that range because M9 is thin (about 0.4 ohm per square in sign-off's
extraction) and spreads current poorly. At a 130 um solder-bump pitch about
one bump of each rail would lie over the macro, and the estimate below would
give a drop several times the budget. The pad is about half the pitch, the
usual width of a pillar.

The bump pitch is six times the mesh pitch. With the reference bump placed as
in the table, every bump column is centred on a VDD and VSS strap pair, and
each pad covers three straps of its own rail. The alternating arrangement puts the
nearest bumps of a rail 61 um apart on the diagonal, against 86.4 um across
the straps if each rail had its own columns. The arrangement repeats every
86.4 um in y. When the four instances are stepped by a multiple of that, each
of them sees the same bumps, and one drop analysis covers the column. At the
r02 height of 222.588 um the smallest such step is 259.2 um, which leaves a
channel of 36.6 um between instances.

Feed points
-----------

The drop analysis is fed at the bumps, not over all M9 straps, which would
hide the spreading resistance of the mesh. A bump is modelled by points along
the strap under its pad, one at the centre of every 4 um of strap that the
pad covers, so a full pad gives five points. A single point at the bump centre
would crowd the whole bump current into one node and roughly double the
computed drop on this thin M9.

``scripts/power_sources.py`` reads the final database, finds the M9 straps of
VDD and VSS, lays the bump array over the die as tabulated above, and writes
the points to ``signoff/ettringite_bin.power.toml``. ``make power-sources``
regenerates that file from the final database, or from the one named by
``POWER_ODB``. The script fails, and writes nothing, when a rail has no M9
wire, when a bump whose centre lies on the die covers no strap of its rail, or
when a point lies on no M9 wire of its rail. On the grid of run r08 it gives
12 bumps for each rail, with 144 points for VDD and 142 for VSS.

Drop budget
-----------

The drop in the chip and the drop in the macro add along every path from a
bump's supply to a cell, so the specification's limit of 3% per rail is shared
between the two levels. Sign-off runs the power and drop analysis at the
typical corner, where the supply is 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - level
     - share
     - at 0.7 V
     - covers
   * - chip
     - 0.5%
     - 3.5 mV
     - bump, pad via, and the difference between bump voltages along the
       column
   * - macro
     - 2.5%
     - 17.5 mV
     - from the bumps on M9 down to the cell rails and SRAM pins

Because the bumps land on the macro's own straps, all lateral spreading on the
die lies inside the macro's analysis, and the macro takes most of the budget.
Its share is 2.5%, which covers the estimate below (17 mV at most) with
0.5 mV of margin. The chip keeps the remaining 0.5%. Of that, a bump path of
about 20 mOhm (pillar, solder cap, pad and pad via) at 16.3 mA uses 0.3 mV, and
the rest is left to the spread of bump voltages that the package planes leave
along the column. The package and the regulator's tolerance are outside this
budget.

Drop estimate
-------------

The first routed layout (run r07) drew 95.7 mW at the typical corner, against
the 55 mW estimated from the r02 placement, and with the earlier mesh of 1.6 um
straps every 21.6 um its drop reached 5.76% on VDD and 5.33% on VSS. The drop
rose from about 10 mV at the west edge to about 30 mV at the east edge, where
the SRAMs lie, and peaked at 40.3 mV in the east strip at mid-height, where the
pass-through flops and their buffers sit. The mesh was the largest term. A copy
of that layout whose M8 and M9 straps were widened to 6 um, without further
vias, dropped 2.98% on VDD. The deck limits M8 and M9 to 2 um of width, so the
mesh now takes three straps of 1.8 um for each rail in the place of one, at a
pitch of 7.2 um.

At 96 mW each rail carries 137 mA, 4.4 uA/um² over the 31,430 um² core, and
each bump serves 2 × 43.2² = 3,732 um² of its rail, 16.3 mA. Each layer of the
mesh acts as a sheet of 0.4 × 7.2 / 1.8 = 1.6 ohm per square for its rail, M9
in y and M8 in x. For a bump feeding a disc of the same area (radius
R = 34.5 um) from a feed of equivalent radius r0 = 5 um, the drop to the edge
of the disc is

.. math::

   \Delta V = \frac{R_s I}{2\pi}\left(\ln\frac{R}{r_0} - \frac{1}{2}\right)
            = \frac{1.6 \times 16.3\ \mathrm{mA}}{2\pi}\,(1.93 - 0.5) = 5.9\ \mathrm{mV}

The lower grid adds, at mid-span between its feeds:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - layer
     - span
     - load
     - drop (mV)
   * - M7, 0.544 um straps every 10.8 um
     - 7.2 um between M8 straps
     - 48 uA/um
     - 0.2
   * - M6, 0.288 um straps every 5.4 um
     - 10.8 um between M7 straps
     - 24 uA/um
     - 0.5
   * - M1 and M2 rails
     - 5.4 um between M5 straps
     - 2.4 uA/um
     - 0.2

Over most of the core the drop is therefore about 7 mV, 1.0%. The east strip
has no M7 straps, because its M7 tracks carry the pass-through, so M6 and the
rails carry its current for 21 um past the last M7 strap. In run r07 and in the
widened copy that added 9 to 10 mV over the neighbouring core, which gives
about 17 mV, 2.4%, at the pass-through flops. Vias are left out of the
estimate, and M8 is taken at M9's sheet resistance. The SRAM power is lumped at
their supply bars and raises the drop near them by a few millivolts.

Sign-off's drop analysis of the routed layout of run r08 gave 16.4 mV (2.34%)
on VDD and 17.4 mV (2.49%) on VSS at 95.7 mW. Both rails peak at the
pass-through input buffers in the east strip (x 128 um, y 109 to 113 um), and
98% of the analysed nodes stay under 10 mV.
