First synthesis and lane count
==============================

The partition was synthesized with the project's synthesis script at the
slow corner, once for each lane count, from the RTL of commit c032e4e (the
lane count changed in a copy of ``baq_part``). Cell counts include buffers
and the ring wrappers' registers. Area is the cells and the four 512x64
macros (600,410 um2).

.. list-table:: baq_part at three lane counts
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area (um2)
     - standard cells (um2)
     - correlator cycles a job (unit run)
   * - 4
     - 22,063
     - 5,477
     - 1,029,649
     - 429,239
     - 1,087 to 1,103
   * - 8
     - 26,974
     - 7,168
     - 1,144,024
     - 543,614
     - 583 to 593
   * - 12
     - 31,372
     - 9,100
     - 1,264,813
     - 664,403
     - 477 to 487

The count nearest the planned 16,000 cells is the one at 4 lanes, so
``LANES`` is 4. A job then takes at most 1,103 cycles in the unit run with
a ring write every fourth cycle, against the 1,550 cycles that the
shortest burst leaves. The count is still 38% above the plan. The
acquisition engine alone is 10,609 cells at 4 lanes, and its bin storage
(one set of eight complex accumulators per lane) and the two derotators
are most of it. The other units come to about 11,400 cells, of which the
flip-flops of the pilot contexts, the prefetch buffers and the boundary
registers are the larger part.

The top's own logic came to 13,335 cells (4,370 registers) against the
planned 12,000. The regression's 16 carrier contexts (992 flip-flops) and
the terminal queue of 20 entries (840 flip-flops) are most of the excess.

Neither count was padded or cut to reach the plan. Both lie inside the
specification's cell limits (32,000 for the partition, 24,000 for the top).
