Mutants
=======

Run: ``signoff run signoff/fru.toml --only mutants -j 4`` on commit 4314961,
after every bench run passed on the RTL and on the RTL as Yosys reads it.
It took 933 s.

::

    PASS  mutants      2 of 2 items passed, 933 s
    all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 2 set aside)
    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

The survivors, each still owed a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Change
   * - 10
     - ``fru_context_lookup.sv`` line 917
     - ``chosen_hot[35]`` inverted in the signature write
   * - 94
     - ``fru_insert_engine.sv`` line 983
     - ``settle_valid`` stuck at 0 for ``apply_trimmed_any_next``
   * - 100
     - ``fru_context_lookup.sv`` line 407
     - ``refusal_mark`` stuck at 0 for ``refusal_time``
   * - 111
     - ``fru_insert_engine.sv`` line 1327
     - the write-tag wait of the queue head stuck open

Before this run the mutant check stopped without drawing: the workload run
failed on the RTL as Yosys reads it, because a variable part-select write in
the cell writer was written back by Yosys as a select starting below bit 0,
which Verilator placed at bit 0. Commit 4314961 replaced it with a per-byte
select.
