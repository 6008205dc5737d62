Power feed
==========

VDD and VSS enter the macro only on M9. The top of the grid is a mesh of
1.6 um straps in VDD and VSS pairs, 1.6 um apart, repeated every 21.6 um, with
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
       (x = 6.76 um, y = 0 on the r02 placement)
   * - instance pitch in the column
     - a multiple of 86.4 um

Fine-pitch copper pillar bumps, at 40 to 60 um, are used for the core
supplies of mobile application processors. The macro uses the fine end of
that range because M9 is thin (about 0.4 ohm per square in sign-off's
extraction) and spreads current poorly. At a 130 um solder-bump pitch about
one bump of each rail would lie over the macro, and the estimate below would
give a drop several times the budget. The pad is about half the pitch, the
usual width of a pillar.

The bump pitch is twice the mesh pitch. With the reference bump placed as in
the table, every bump column lies over a VDD and VSS strap pair, and each bump
lies over one strap of its own rail. The alternating arrangement puts the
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
when a point lies on no M9 wire of its rail. On the r02 placement it gives 12
bumps and 52 points for each rail.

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
Its share is the estimate below (15.5 mV at most) with 2 mV of margin,
2.5% in all. The chip keeps the remaining 0.5%. Of that, a bump path of
about 20 mOhm (pillar, solder cap, pad and pad via) at 9.3 mA uses 0.2 mV, and
the rest is left to the spread of bump voltages that the package planes leave
along the column. The package and the regulator's tolerance are outside this
budget.

Drop estimate
-------------

The drop analysis has not yet been run, because the macro is not routed.
Both the power and the drop below are estimates. The power is that of the r02
placement at the typical corner, at 1.06 GHz.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - consumer
     - basis
     - power (mW)
   * - 6 × ``fakeregfile_128x64``
     - 3 mW each, by the specification
     - 18
   * - 3 × ``fakeram_256x64``
     - 4 mW each, by the specification
     - 12
   * - flops
     - 20,342 flops, a third of them clocked in an average cycle,
       1.5 fJ a clocked cycle with pin and leaf wiring
     - 11
   * - clock tree
     - buffers and clock gates
     - 3
   * - other cells
     - 66,000 cells, toggle rate 0.1, 1.2 fJ a toggle
     - 8
   * - leakage
     - typical corner
     - 1
   * - total
     - rounded up to 55 mW for the estimate
     - 53

At 55 mW each rail carries 79 mA, 2.5 uA/um² over the 31,430 um² core. Each
bump serves 2 × 43.2² = 3,732 um² of its rail, 9.3 mA.

Each layer of the mesh acts as a sheet of 0.4 × 21.6 / 1.6 = 5.4 ohm per
square for its rail, M9 in y and M8 in x. For a bump feeding a disc of the same
area (radius R = 34.5 um) from a feed of equivalent radius r0 = 5 um (a quarter
of the 20 um of strap under the pad), the drop to the edge of the disc is

.. math::

   \Delta V = \frac{R_s I}{2\pi}\left(\ln\frac{R}{r_0} - \frac{1}{2}\right)
            = \frac{5.4 \times 9.3\ \mathrm{mA}}{2\pi}\,(1.93 - 0.5) = 11.4\ \mathrm{mV}

The lower grid adds, at mid-span between its feeds:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - layer
     - span
     - load
     - drop (mV)
   * - M7, 0.544 um straps every 10.8 um
     - 21.6 um between M8 straps
     - 27 uA/um
     - 1.2
   * - M6, 0.288 um straps every 5.4 um
     - 10.8 um between M7 straps
     - 13.5 uA/um
     - 0.3
   * - M1 and M2 rails
     - 5.4 um between M5 straps
     - 1.35 uA/um
     - 0.1

Over most of the core the drop is therefore about 13 mV, 1.9%. The grid is
weaker at two edges. The east strip has no M7 straps, so M6 and the rails
carry its current for 21 um past the last M7 strap, which adds about 3 mV
there. North of the last M8 strap, M7 and M5 carry the current for 18 um,
which adds about 2 mV. The highest drop is estimated at about 15.5 mV, 2.2%,
within the macro's share. Vias are left out of the estimate, and M8 is taken
at M9's sheet resistance.
