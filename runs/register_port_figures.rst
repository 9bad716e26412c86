.. ----------------------------------------------------------------------------
.. register_port_figures.rst    Register port figures around resets, run D1
.. ----------------------------------------------------------------------------

===========================================
Register port figures around resets, run D1
===========================================

1. Cause
========

Two figures of release 1.6's interface were false in one case each.

- Section 3.1 bounded the acknowledge at 5 ``rp_clk`` edges after the first edge
  that samples ``rp_req`` high, or 6 after the fall of ``rp_ack``. A request kept
  up through a reset is taken again when the port leaves reset (section 5.4). A
  master that had its answer before the reset can lower it before ``rp_ack``
  rises. The port then completes that access unanswered, and takes no new
  request until the core side's acknowledge has fallen, so the next request
  waits longer.
- Section 5.3 said that an access had begun when ``rp_clk`` sampled its request
  high before ``rp_rst_n`` fell. The port takes a request only at the second edge
  in a row that samples it high, and at the third where the first is the first
  after the fall of ``rp_ack``, because the previous acknowledge must clear
  first. A request sampled high only once before the fall, or twice in the second
  case, is lost when the master lowers it before the first edge after the fall.

Neither case can hand a master a wrong answer, so the documents changed and the
RTL did not.

2. Run D1
=========

D1 is three directed simulations of the RTL at commit ``a7308bf`` in the
simulator, outside the bench, with ``clk`` at 709 ps and ``rp_clk`` at 4.0 ns,
and a synchronous master that changes its pins 1 ps after an ``rp_clk`` edge.
The wait is the number of edges from the first edge that samples the new
request high to the edge at which ``rp_ack`` rises.

**Next request after a lowered one.** An access is raised and answered, and its
request is kept up through a reset (``rp_rst_n``, ``rst_n`` or both, of the
shortest length). The master lowers it 0 to 11 edges after the resets end and
raises the next request after 1 or 2 edges that sample ``rp_req`` low. The
lowered access is a read of ID, a tap read, a sequence memory read or write, or
a MU write, and the next one a read of ID, MU, a tap or a sequence memory word.
That is 1,440 trials at each of 32 phases of ``rp_clk`` against ``clk``.

.. table:: Waits of the next request in run D1

   ================================================ ======== ====================
   Previous request                                 Trials   Wait (edges)
   ================================================ ======== ====================
   answered, new request raised as ``rp_ack`` fell   15,959   5 or 6
   lowered before its ``rp_ack`` rose                13,188   4 to 9
   not taken, new request raised with the port out    9,752   4 or 5
   not taken, new request raised in the port reset    7,181   4 to 7
   ================================================ ======== ====================

Behind a lowered request the waits were 4 (1,212 trials), 5 (3,439), 6 (3,695),
7 (2,965), 8 (1,610) and 9 (267). Every read returned the expected data. The
bound is 9 because the port drops the lowered request at the edge that sees the
core side's acknowledge, at most 4 edges after it took it, takes the new request
3 edges later once that acknowledge has fallen, and answers it at most 4 edges
after that, while the earliest new request is first sampled 2 edges after the
take. The waits of 7 in the port reset are those of section 5.4, where the port
takes a request at the edge after it leaves reset.

**A write cut by a port reset.** A MU read completes, and the master raises a MU
write 0, 1 or 2 edges after ``rp_ack`` falls. ``rp_rst_n`` falls 0.3 to 12.8 ns
after the raise, 0.5 ns apart, and the master lowers ``rp_req`` with it or at
the first edge after it. That is 156 trials at each of 8 phases (1,248). A
third run raises the write right behind a read of ID that was lowered before its
``rp_ack`` rose, with ``rp_rst_n`` falling 0.3 to 29.8 ns after the raise (1,920
trials at 8 phases).

In all 3,168 trials the write landed exactly when the port took its request by
the first ``rp_clk`` edge after ``rp_rst_n`` fell, and the port took each one at
the edge stated above. Behind a lowered read it took the write 2 or 3 edges after
the first edge that sampled it. With the write raised as ``rp_ack`` fell, the
fall between its first two sampling edges lost it in every trial, as reported.
The old sentence was also false in a second case: a write sampled once before
the fall was lost when the master lowered it with ``rp_rst_n``.

3. Interface text
=================

.. table:: Interface figures before and after run D1

   =================================== ============================ =============================
   Figure                              Release 1.6                  Now
   =================================== ============================ =============================
   acknowledge behind a request        5, or 6 after the fall of    at most 9 edges
   lowered before its ``rp_ack``       ``rp_ack``
   an access cut by ``rp_rst_n``       sampled high before the      taken by the first edge after
   has begun                           fall                         the fall, at the second edge
                                                                    in a row sampling it, or the
                                                                    third after ``rp_ack`` fell
   =================================== ============================ =============================

The ECO 1 patch was carried onto the new interface text. It applies without
fuzz, and its section 5.3 reads the same as the base's before its own paragraph.

The test command on a clean clone of commit ``de94e8f`` with an empty home
folder passed 46 of 46 steps with exit 0, from 19:03 to 19:53 UTC on
2026-12-26, and the nine final DEFs that it built equal W11's.

4. Not checked
==============

The directed simulations are not part of the repository, and the bench does not
check these bounds. The waits behind a lowered sequence memory access were run
with no correlation pass under way, so the pass's wait of up to about 300
``clk`` cycles was not measured there. Runs at other ``rp_clk`` frequencies were
not made.
