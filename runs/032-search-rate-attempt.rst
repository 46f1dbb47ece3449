Search rate with long shuffled lists: an unfinished mend
========================================================

Seven IPv6 datagrams of 60 shuffled 104-byte fragments, sent in turn at
200 Gb/s, lose 9 to 29 fragments as ``DROP_QUEUE_FULL`` on the release 1.2
RTL (review row P5). The bench test ``longlists`` holds this case and the
same with eight datagrams. On this tree it fails (``make bench-one
TEST=longlists``, 8 errors, datagrams missing at the egress), so it is not
one of the sign-off bench runs.

Cause
-----

A search steps about once on level 3 for every eight fragments stored, so
its length grows with the list. With 15 to 45 fragments a list, a lane held
a job for 32 to 45 cycles on average and up to 108, with 10 to 13 level
reads a search. Eight lanes at about 37 cycles give one insert every 4.6
cycles, and these fragments come one every 4.16.

The change tried
----------------

``runs/032-search-rate-attempt.patch`` is the change as far as it went,
written by ``git diff`` against d2f856d (the RTL before the mends of rows P4
and P6, with ``longlists`` added). It does three things:

- Each level-0 bank gets a slot of its own, so the level memories offer
  five slots a phase in place of four and two lanes can step on level 0 in
  the same cycle.
- A level-2 word also holds its node's level-1 successor, so a search
  moving down from level 2 goes straight to that successor, or to level 0,
  without reading the node again on level 1.
- A lane whose datagram another job's apply has just completed stops
  instead of searching again.

Results
-------

With the patch applied, ``make bench`` passed 11 of its 12 runs, the run
with ``longlists`` among them, in 127 s. The ``searches`` run failed:

.. code-block:: text

   ERROR searches: cycle 5081, scenario 3: last packet started 73 cycles
   after the last beat in, expected 69 at most

That limit is the RTL's own latency plus one cycle, not a figure of the
specification, so the change lengthens one held search by 4 cycles, and
whether it should is not settled. Scratch runs of 40 random orders each of
7 and 8 datagrams on three states of the change before the patch's last
edits lost nothing in all 80 orders on one state and 1 to 4 fragments in 2
of 80 on the other two; the patch itself was run only on the bench's own
orders. Of ``make formal`` on an earlier state of the patch, the claim,
engine claim and slot proofs passed with their bad inputs failing, and
the other proofs were not run. The change has not been merged with the
mends of P4 and P6, which also edit the settle stage and the insert
engine, nor synthesised.

What is open
------------

Row P5 stays open. The ``searches`` latency of scenario 3, the proofs that
were not run, the merge with P4 and P6 and a synthesis timing check of the
wider slot arbitration are the next steps before the patch can go into the
RTL.
