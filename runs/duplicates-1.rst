.. ----------------------------------------------------------------------
.. duplicates-1.rst: repeated code in flow and scripts
.. ----------------------------------------------------------------------

=================================
Repeated code (duplicates-1)
=================================

``duplicates --repo flow --most 40`` and ``duplicates --repo scripts``
were run on the working tree before release 1.0. Two repeats were
merged in this pass. The slack line of the top's tree, global-route and
final stages is one procedure (``slack_line`` in flow/top/reports.tcl),
and the clock pin behind a path end is one procedure
(scripts/register_pin.tcl) for the port-slack check, the port-register
view and the top's tree stage.

The pairs that remain, with the reason each stands, are listed below.
Every pair that names a file under flow/part/, flow/part.mk,
flow/common.tcl or flow/antenna.tcl touches the partition's build
inputs. Those files are held to the release's digest
(``make check-part-release``), and a merge would change the digest and
need a new release of the partition.

.. list-table:: Remaining pairs
   :header-rows: 1

   * - Pair
     - Places
     - Reason
   * - D1
     - part/cts.tcl and repair.tcl (far-sink buffers)
     - Merged with the partition's second release (run part-route-6).
       Both tree stages call ``buffer_far_sinks``, and both final
       stages call ``hold_eco`` (flow/repair.tcl).
   * - D2
     - part/pdn.tcl and top/pdn.tcl (supply connections)
     - Frozen partition file. The two grids connect the same SRAM pins.
   * - D3
     - part.mk and top.mk (synthesis and floorplan rules)
     - Same shape with each level's variables. Frozen partition file.
   * - D4
     - part/cts.tcl and top/cts.tcl (tap drive strength trial)
     - Frozen partition file. The top's taps also take pads.
   * - D5 to D7
     - part/cts.tcl, part/grt.tcl and part/final.tcl (slack report)
     - Frozen partition files. The top's copy was merged.
   * - D8
     - part/place.tcl and top/place.tcl (supply check and estimate)
     - Six plain tool commands that end each placement stage.
   * - D9
     - part/route.tcl and top/final.tcl (router marker count)
     - Frozen partition file (same shape, other names).
   * - D10
     - top/grt.tcl and top/route.tcl (stage preamble)
     - Six lines that open a stage: constraints, block and report.
   * - D11
     - part/floorplan.tcl and top/floorplan.tcl (pin placement)
     - Marked boilerplate by the tool, same shape only.
   * - D12
     - top/cts.tcl and top/final.tcl (partition port-range lines)
     - Found by ``duplicates --change --base 2b4edb1`` after release
       1.2's build. The final stage prints each partition's port range
       as the tree stage does. A procedure in flow/top/taps.tcl would
       serve both, but it changes an input of the top's tree stage,
       which release 1.2 was built from (commit 692f0e3), so it is
       merged at the top's next change. The final stage's tap move
       (``move_tap``, flow/top/taps.tcl) follows the partition's
       ``reaim_sram_taps`` (flow/part/final.tcl) in its logic, with
       another set of masters and the stages ahead of a tap. The tool
       does not pair them, and the partition's copy is a frozen file.
   * - scripts D1
     - check_clock_tree.tcl and check_utilization.tcl (verdict)
     - Same shape with each check's title. Each check stays runnable
       on its own.
   * - scripts D2
     - check_views.py (PIN and MACRO readers)
     - Same shape only. Each reads the statements of its own LEF block.

Four runs of six lines stand in more than eight places each, and the
tool does not list them.
