==============
Shamal-EQ runs
==============

The following table lists every run that decided something, with the stage
it reached and its figures. Slack is in ps at the slow corner for setup and
at the fast corner for hold; a dash means the stage does not give the
figure. Each run has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - ``1d0d5e4``
     - tile, TAPS 3 to 7
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,272 to 2,532
   * - R02
     - ``446ab06``
     - tile, TAPS 5
     - placement
     - +26.5
     - 0
     - --
     - 0
     - --
     - 1,898 synthesized
   * - R02
     - ``446ab06``
     - top, TAPS 5
     - placement
     - -4.7
     - -4.7
     - --
     - --
     - --
     - --
   * - R02
     - ``c00d9fc``
     - tile, TAPS 7
     - placement
     - +27.6
     - 0
     - --
     - 0
     - --
     - 2,540 synthesized
   * - R02
     - ``c00d9fc``
     - top, TAPS 7
     - placement
     - -96.0
     - -4,068.6
     - --
     - --
     - --
     - --
   * - R03
     - ``569bad3``
     - top
     - placement
     - +31.1
     - 0
     - +5.3 (ideal clocks)
     - --
     - --
     - --
   * - R04
     - ``9e1288e``
     - tile
     - sign-off, SIGNOFF PASS
     - +26.7
     - 0
     - +6.6
     - 0
     - 0
     - 3,061
   * - R05
     - ``82d48f3``
     - top
     - sign-off, SIGNOFF PASS
     - +42.3
     - 0
     - +10.5
     - 0
     - 0
     - 3,222 of its own
   * - R06
     - ``ab6b82a``
     - tile and top, ``make signoff`` from a clean checkout
     - sign-off, SIGNOFF PASS at both levels
     - +8.1
     - 0
     - +19.0
     - 0
     - 0
     - 3,194 of its own
   * - R07
     - ``60b565c``
     - tile and top, ``make signoff`` from a clean checkout
     - sign-off, SIGNOFF PASS at both levels
     - +8.1
     - 0
     - +19.0
     - 0
     - 0
     - 3,194 of its own
   * - R08
     - ``4e1ec66`` to ``0ad5c55``
     - tile and top, timing checks of the sign-off command alone
     - routed, timing PASS at both levels
     - +27.0 tile, +17.3 top
     - 0
     - +6.7 tile, +18.7 top
     - 0
     - 0
     - 3,084 tile
   * - R09
     - ``68aef43``
     - tile and top, ``make signoff`` from a clean checkout, release 1.0
     - sign-off, SIGNOFF PASS at both levels
     - +27.0 tile, +17.3 top
     - 0
     - +6.7 tile, +18.7 top
     - 0
     - 0
     - 3,054 tile, 3,219 top's own

   * - R10
     - ``a10d7ac``, ``0cd740f``
     - tile and top, ``make signoff`` from a clean build of release 1.0,
       then power by group and at every corner
     - sign-off, SIGNOFF PASS at both levels, as R09 bit for bit
     - +27.0 tile, +17.3 top
     - 0
     - +6.7 tile, +18.7 top
     - 0
     - 0
     - 3,054 tile, 3,219 top's own
   * - R11
     - ``a10d7ac`` with tree settings
     - tile, clock tree for power
     - tree stage; sign-off's power and clock checks for the kept tree
     - +15.8 to +27.5 after the tree
     - 0
     - +10.0 after the tree
     - --
     - --
     - --
   * - R12
     - ``71965aa`` to ``ac5ee97``
     - tile, power priced in layout and synthesis
     - routed; sign-off's power and clock checks
     - +9.7 to +30.0 (flow)
     - 0
     - +4.6 to +10.7 (flow)
     - 0
     - 0
     - 3,102 kept tile
   * - R13
     - ``71965aa`` to ``ac5ee97``
     - top, own trees, power priced in repair, hold cells
     - routed; sign-off's power check
     - -76.8 to +56.7 (flow)
     - 0 for the kept flow
     - +16.8 to +20.1 (flow)
     - 0
     - 0
     - --
   * - R14
     - ``77eec2d``
     - tile and top, ``make signoff`` from a clean checkout, release 1.1
     - sign-off, SIGNOFF OPEN at both levels (power goals pending)
     - +30.4 tile, +23.3 top
     - 0
     - +6.7 tile, +19.1 top
     - 0
     - 0
     - 3,102 tile, 3,112 top's own
   * - R15
     - ``b1a6f28`` to ``7aabc9e``
     - top, ECO 1 on the routed top of release 1.1
     - sign-off of the changed top; own checks
     - +23.3 top, +30.1 flat
     - 0
     - +19.1 top, +5.8 flat
     - 0
     - 0
     - 3,113 top's own
   * - R16
     - ``7aabc9e``
     - tile, top and changed top, ``make signoff`` from a clean checkout,
       release 1.2
     - sign-off, SIGNOFF OPEN at all three (power goals pending)
     - +30.4 tile, +23.3 both tops
     - 0
     - +6.7 tile, +19.1 both tops
     - 0
     - 0
     - 3,102 tile, 3,113 changed top's own
   * - R17
     - ``3b7c203`` to ``376f721``
     - tile and top with spare cells; metal-only trial on the routed tile
     - routed; trial's sign-off (``frozen``, ``equiv``, ``rtl`` and size
       goals pass, power goal as the tile's)
     - +19.1 tile, +19.1 top (flow)
     - 0
     - +7.2 tile, +20.1 top (flow)
     - 0
     - 0
     - 3,148 tile, 3,232 top's own
   * - R18
     - ``376f721``
     - tile and top, ``make signoff`` from a clean checkout, release 1.3
     - sign-off, SIGNOFF OPEN at both levels (power goals pending)
     - +26.8 tile, +30.8 top
     - 0
     - +7.0 tile, +16.9 top
     - 0
     - 0
     - 3,148 tile, 3,232 top's own
   * - R19
     - ``7b6f9af`` to ``43997a1``
     - tile and top, trial builds of the register cuts and the release 1.4
       candidate
     - routed; trials' sign-off (tile and top pass but goals and record)
     - +31.2 tile, +10.7 top (flow)
     - 0
     - +8.5 tile, +20.1 top (flow)
     - 0
     - 0
     - 2,725 tile synthesized
   * - R20
     - ``43997a1``
     - tile and top, ``make signoff`` from a clean checkout, release 1.4;
       metal-only trial's sign-off
     - sign-off, SIGNOFF PASS at both levels and for the trial
     - +39.1 tile, +19.0 top
     - 0
     - +8.1 tile, +19.2 top
     - 0
     - 0
     - 3,222 tile, 3,018 top's own
   * - R21
     - ``7133769`` to ``35567c4``
     - tile and top at 1.2 GHz, trials T1 to T7 and P1 to P7; recovery
       of threshold voltage; rail registers above bit 19
     - sign-off of T1, T7, P1, P2 and P4; flow of the rest
     - +10.8 tile (T7), +8.9 top (P4)
     - 0
     - +7.1 tile (T7), +18.1 top (P4)
     - 0
     - 0
     - 3,182 tile (T7)
   * - R22
     - ``35567c4``
     - tile and top at both grades, ``make signoff`` from clean
       checkouts, release 1.5
     - sign-off, SIGNOFF PASS at all four levels
     - +24.5 tile, +20.3 top at 1.125 GHz; +10.8 tile, +7.7 top at 1.2
       GHz
     - 0
     - +5.7 tile, +19.1 top; +7.1 tile, +15.8 top
     - 0
     - 0
     - 3,196 tile, 3,218 top's own; 3,182 tile, 2,994 top's own
   * - R23
     - ``7d001ea`` to ``bea6654``
     - top at both grades, ECO 2: three metal-only forms, the change with
       eight new cells and its trials
     - sign-off of the changed top at both grades; flow of the rest
     - +20.1 top at 1.125 GHz, +3.0 top at 1.2 GHz (metal-only: -156 to
       -306 in the flow)
     - 0
     - +18.3, +18.5
     - 0
     - 0
     - 3,219 and 2,995 top's own
   * - R24
     - ``91e9257``
     - whole slice at gate level against sign-off, both grades, by tile
       and group
     - power of the release 1.5 dumps
     - --
     - --
     - --
     - --
     - --
     - --
   * - R25
     - ``6af5ff7``
     - tile and changed top at both grades, ``make signoff`` from clean
       checkouts, release 1.6
     - sign-off, SIGNOFF PASS at all four levels
     - +24.5 tile, +20.1 top at 1.125 GHz; +10.8 tile, +3.0 top at 1.2
       GHz
     - 0
     - +5.7 tile, +18.3 top; +7.1 tile, +18.5 top
     - 0
     - 0
     - 3,196 tile, 3,219 top's own; 3,182 tile, 2,995 top's own
   * - R26
     - ``2874c4c``
     - tile on its full-load case ``tile_load``, top's own cells and whole
       slice at gate level, both grades, by group at SS, TT and FF
     - power of the release 1.6 builds; tile 13.377 and 14.385 mW at TT,
       above its goals
     - --
     - --
     - --
     - --
     - --
     - --
   * - R27
     - ``3b9ccc8``
     - top at both grades, spare clusters of the metal-only form of ECO 2
       beside the settings registers
     - flow from the scan stage to the final database
     - +13.1 at 1.125 GHz, +14.5 at 1.2 GHz
     - 0
     - +20.0, +20.1
     - --
     - --
     - 3,396 and 3,251 top's own, in the flow

``signoff.csv`` holds the main figures of the last whole sign-off run of
each level, written by the sign-off command with ``--record``, and
``signoff/`` excerpts of those runs' reports.
