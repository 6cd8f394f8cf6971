========================================================
vt1: Vt recovery trial on route2's global-route database
========================================================

The Vt-mix check on route2's globally routed database read::

    counted         104034 standard cells; 4814 fill, decap and tap cells and 6 macros left out
    RVT                7518    7.23%
    LVT               95707   92.00%
    SLVT                809    0.78%
    VT MIX FAIL RVT 7.23% under 35%

Synthesis names LVT first, so it maps nearly every cell to LVT, and repair adds SLVT only
where it must. The specification moves cells to RVT by slack once timing is closed.
flow/vt_recover.tcl does that: every LVT cell outside the clock tree whose worst output slack
at SS is at least 40 ps is a candidate (77,035 here), taken in order of slack in batches of
4,000; a batch is kept only if setup and hold are no worse than before it, and undone
otherwise. It stops at 40% RVT.

The first trial read the slack again after each batch without new parasitics. The swapped
cells' nets had lost theirs, so the timer read -57.3 ps and -97.8 ps of hold, and the script
undid every later batch. Parasitics are now estimated again (read again from the SPEF on a
routed database) after every batch. The second trial (three threads, about 20 minutes, on
global-route parasitics)::

    before: RVT 7.23%, SLVT 0.78%, 77035 LVT candidates with at least 40 ps
    worst setup slack before: -39.4 ps, hold 12.6 ps
    batch of 4000 kept: RVT 11.07%, worst slack -39.4 ps, hold 12.6 ps
    ...
    batch of 4000 kept: RVT 41.83%, worst slack -39.3 ps, hold 12.7 ps
    after: RVT 41.83%, SLVT 0.78%

The swap keeps every footprint, so it needs no new routing. The script is not yet a stage of
the flow: it is to run between eco and final on the routed database, where it extracts the
wires itself.
