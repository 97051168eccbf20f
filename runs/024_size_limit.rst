Run 024: the size check at the planned 32,000 cells
===================================================

The sign-off command reads ``cells`` in the limits file as the specification's planned size, and
its size check lets the synthesised netlist hold 1.5 times that, buffers and ties aside. The limits
file of release 1.1 gave 64,000 cells, twice the planned size, so the check passed any netlist of
up to 96,000 logic cells and would not have caught a netlist that had doubled. The limits file now
gives the planned 32,000 cells, which bars the netlist at 48,000 logic cells. No other limit
changed.

The RTL, constraints, flow and layout of release 1.1 are unchanged, so no layout run was made.
Run 024 synthesised a checkout of commit 1d2ab33 (release 1.1) with the new limits file in
place and ran ``signoff run signoff/sharpen.toml --only size`` on it::

    PASS  size         2 of 2 items passed, 4 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 31552 cells (at most 48000), buffers and ties aside; 32000 planned
    figures: synth_cells=32365 logic_cells=31552 registers=8966

The commit that records this run synthesises to a byte-identical netlist, and ``--only lock,size``
on it passes both checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 023
     - Run 024
   * - Planned size in the limits file
     - 64,000 cells
     - 32,000 cells
   * - Most logic cells that the size check allows
     - 96,000
     - 48,000
   * - Cells after synthesis, all / logic
     - 32,365 / not recorded
     - 32,365 / 31,552
   * - Size check
     - pass
     - pass

Only the size check ran (and the lock check on the later commit). Run 023 remains the whole
sign-off of release 1.1, and its size check was judged against the earlier planned size.
