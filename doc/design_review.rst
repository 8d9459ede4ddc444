=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked concrete cases through it. Each row is a fault that a case showed, with
the fix that the specification now carries and the test or run that covers it.
Bench runs are named by their plusargs in ``design.json`` and
``designs/fcp_1200.json``. R14 to R17 came from a second reading of the plan
against the requirements. R18 came from the interface review of release 1.2 and
changes the RTL after freeze. R19 to R23 came from a reading of the plan for the
1.2 GHz grade against the requirements, release 1.3 and its run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Synchronous resets behind clock gates that open only on a write: from an all-X start the control registers never see an edge and ``m_axis_tvalid`` stays X; a compute reset in mid-frame leaves enable, ``W`` and the origin at their old values.
     - high
     - Every clock-gate enable includes its domain's synchronized reset; the minimum reset length counts one gated edge.
     - four-state run (``make fourstate``); bench ``test=reset_compute`` (every register read back at its default)
   * - R2
     - The frame-end clamp uses frame N's ``W``, and frame N+1 copies a larger ``W`` written meanwhile, so with the beam near column 250 the window leaves the frame.
     - high
     - Center and manual origin unclamped; each frame copies ``W`` and origin together at its first beat and clamps with its own ``W``.
     - bench ``test=centroid`` (``W`` written in each cycle 20 to 34 after a last beat, beam near the edge, also under the floor)
   * - R3
     - A compute reset just after the node took a read loses it; no response ever comes and after four such resets the node refuses every read.
     - high
     - The ring node answers every request outstanding at a compute reset with an error response and clears the count.
     - bench ``test=reset_compute`` (``rst_n`` asserted in each ring cycle between a read's acceptance and its response)
   * - R4
     - At ``W = 256`` the last write of an even crop row and the first read of the next odd row fall on the same edge of the single-port bin SRAMs.
     - high
     - Bin SRAM reads and writes at one pipeline edge, 2 x 2 sums one cycle later.
     - bench ``test=crop`` (distinct values in columns 0 to 7 and 248 to 255 of every row)
   * - R5
     - A start of frame in the first cycle after ``rst_n`` rises is ignored, since the framer's reset ends two edges later.
     - medium
     - The specification names the end of each reset and the first accepted transfer (edge ``E0+2`` and ``R0+2``).
     - bench ``test=reset_release`` (transfers at the first accepted edge and one edge earlier)
   * - R6
     - Seven closure stages in map read, gain and interpolation give a pixel latency of 30 and an origin at cycle 31.
     - medium
     - A faster centroid divider (two quotient bits a cycle after normalization, decision at cycle 23); at most four added stages up to the end of interpolation and two in the centroid.
     - RTL assertion in ``fcp`` (active in every run); bench figure ``latency_cycles``
   * - R7
     - A frame starting between the two floor writes copies a floor never written; the two halves of the center can be read across an update.
     - medium
     - ``FLOOR_HI`` held until ``FLOOR_LO``; reading ``CENTER_X`` copies ``cy`` for ``CENTER_Y``.
     - bench ``test=centroid``
   * - R8
     - The size table added to 57,000 cells, and hold buffers on 1,436 SRAM inputs could add thousands more.
     - medium
     - One tile table pick per beat; SRAM hold met by clock offset and one delay per shared bus; the size is corrected, never padded.
     - cells per unit at synthesis in run r03; placed cells and 2,875 hold buffers (138 at SRAM pins) in run r04; 2,746 hold buffers in run r08
   * - R9
     - The bin SRAMs draw about 3.1 mW each at ``W = 256`` against 1 mW assumed, and a grid sized for 1 mW fails the drop limit there.
     - medium
     - Grid sized for about 7 mW at each map macro and 4 mW at each bin macro, M9 straps over every macro.
     - sign-off ``ir`` at the slow corner on the workload
   * - R10
     - Supply straps on M5, a signal layer.
     - medium
     - No supply strap on M3 to M7.
     - floorplan check in CI (``make check-floorplan``)
   * - R11
     - A map read while streaming collides with the mask read; a disable gate that closes before the last frame drains freezes it; map SRAM clocks behind the pipeline gate never see the commit.
     - medium
     - Map access and gain writes only while drained, refused with an error otherwise; pipeline gate closes after drain; a clock gate for each SRAM.
     - bench ``test=ring``
   * - R12
     - An auto-incrementing map window puts a refused and retried write in the wrong word.
     - medium
     - Sixteen window addresses and a command register.
     - bench ``test=ring``
   * - R13
     - Gating the bin and square-root lanes by crop row freezes the last binned row when the window ends at row 255.
     - medium
     - Gate enables follow the stage valid bits.
     - bench ``test=crop`` (origin at ``256 - W``)
   * - R14
     - The ring node saw the compute reset through a flag cleared asynchronously, which fell at any phase of ``ring_clk``, so flops deciding one request could disagree and a read could vanish.
     - high
     - The ring side sees the compute reset only through an ordinary two-flop ``ring_clk`` synchronizer, and every outstanding request is answered with an error when it arrives.
     - bench ``test=reset_compute``; sign-off ``crossings``
   * - R15
     - Clocking the SRAMs later than the registers that feed them makes their 50 ps input hold worse (-63 ps at 40 ps of offset).
     - medium
     - SRAM clock pins clocked earlier than their source registers, the offset bounded by fast-corner hold and slow-corner setup.
     - clock tree figures in run r04 (SRAM clock pins 19 to 41 ps ahead of the mean register latency); sign-off hold at every corner in run r07; every SRAM clock pin ahead of its feeding registers at SS and FF in run r08 (26 to 108 ps at SS), held by the own clock-tree check
   * - R16
     - After a compute reset a map command is accepted while the earlier writes were refused, writing a default row; a ``FLOOR_LO`` accepted with ``FLOOR_HI`` refused sets a wrong floor.
     - medium
     - ``MAP_CMD`` and ``FLOOR_LO`` are refused with an error unless their earlier writes arrived since the last command; the master waits for earlier responses.
     - bench ``test=ring`` and ``test=reset_compute``
   * - R17
     - A write accepted and then lost at a compute reset was silent, yet reset does not restore SRAM contents.
     - medium
     - Every request, writes too, gets a response once carried out; those outstanding at a compute reset get an error; requests unanswered at a ring reset are repeated by the master.
     - bench ``test=reset_compute`` and ``test=reset_ring``
   * - R18
     - ``STATUS.under_floor`` shows only the last frame-end decision. At full rate a frame ends every 7.3 us and the controller polls ``STATUS`` over the ring far less often, so a frame under the floor between two polls (beam off, shutter closed) cannot be seen.
     - medium
     - ``STATUS`` bit 3 ``under_floor_seen``, set by every decision that keeps the origin, cleared by a ``STATUS`` read after it is sampled, with a decision at the read's decode edge winning; a compute reset clears it, a ring reset does not. Release 1.3 builds it into the taped-out base as a metal-only ECO from spare cells.
     - bench ``test=status`` (set, held, cleared, decision at the decode edge, aborted frame, each reset alone), every STATUS read of the other runs, and ``checks/mutants_status.sh`` (nine mutants of the new logic)
   * - R19
     - The first cycle-exact RTL change for the grade lands in main while release 1.3 is still built from main. Its configuration then signs off release 1.2's base with the metal-only ECO against a netlist synthesized from the changed RTL, and the ``rtl`` and ``equiv`` checks fail. The two grades also shared ``constraints/fcp_func.sdc`` (the period and four ``set_max_delay`` of 889 ps), ``design.json`` (the testbench's period), the reference views and the function and early runs of CI.
     - high
     - The grade has its own design file (``designs/fcp_1200.json``), constraints whose period and one-period bounds all come from ``set clk_period 833``, build folder (``build/fcp_1200``), reference views (``views/fcp_1200/``) and runs, and CI runs ``signoff/fcp_1200.toml``. Release 1.3 is built from its own commit (c9fbb87), and its configuration has left ``make signoff``.
     - ``signoff run signoff/fcp_1200.toml``, checks ``bench`` (testbench at 0.833 ns), ``rtl``, ``equiv`` and ``sdc``; CI's function and early runs on ``signoff/fcp_1200.toml``; ``make release-1.3`` builds release 1.3 from its commit
   * - R20
     - The floorplan check required the synthesized cells and macros to fill 53% of the core within one point. The frozen core left 389 um2 (4.9%) of growth in cell area, and synthesis at 833 ps with cloned registers can grow more.
     - medium
     - For the grade the floorplan check holds the frozen outline and the 70% ceiling on placed utilization, and reports the starting utilization with its reason in place of the 53% rule, which sized the outline at 1.125 GHz.
     - the floorplan check and its negative case in ``make flow-ci``; the first synthesis at 833 ps (7,961 um2 of cells and 14,101 um2 of macros, 53.1% of the core)
   * - R21
     - The plan credited a stronger driver at the clock entry with setup, but the 120 ps from the ``clk`` pin to the root are common to every register pair and cancel after common-path pessimism removal. The ECO with its full reroute needs 45 ps of repair margin, which at 833 ps means lifting every endpoint to what would be +101 ps at 889 ps. Synthesis already picks SLVT, and the worst path (the centroid decision into ``tracked_x``) is bound by the frozen 23-cycle origin update.
     - medium
     - A trial at 833 ps through placement and the ECO's estimate gives each lever its budget in ps. The ECO routes only the nets that it touched, as the metal-only ECO of release 1.3 does. SLVT chosen in synthesis counts against the 28%. The centroid decision is restructured within its cycles.
     - the trial run at 833 ps (endpoints by slack and class, the budget of each lever, the SLVT share at synthesis); the count of nets routed by the ECO stage; ``signoff run signoff/fcp_1200.toml``, check ``slack``; the own SLVT share check
   * - R22
     - Sign-off holds the registers on port paths within 5% of the period of the mean clock arrival, 41.65 ps at 833 ps, and release 1.3 had 39.0 ps. Shorter matching chains in front of the ungated registers move port registers such as that of ``s_axis_tvalid`` away from the mean.
     - medium
     - The clock tree stage holds the port registers within the bound, with margin, as a target of its own.
     - ``signoff run signoff/fcp_1200.toml``, check ``clocks``; the own clock-tree check, which holds them 4 ps inside the bound (37.65 ps at 833 ps)
   * - R23
     - The interface promised a ring response after edge ``k+6`` or ``k+7``, which holds only for a ``clk`` period of at least one sixth of the ``ring_clk`` period (833.3 ps). At 833 ps six periods are 4,998 ps, so a response can leave after ``k+5``. The testbench derives its bound from the period and allows ``k+5``, but never exercises it.
     - low
     - The interface gives the response window of each grade with its derivation in cycles: ``k+6`` or ``k+7`` at 889 ps, ``k+5`` to ``k+7`` at 833 ps.
     - interface document, section Register ring (Response window); bench ``test=ring`` at 0.833 ns, which allows ``k+5`` and passes
