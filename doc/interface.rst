Interface of Neemuch-BEQ
========================

Neemuch-BEQ takes T/2 complex samples from timing recovery, equalizes them with a complex FIR of NTAPS taps (12 as built, 16 accepted) that adapts blindly (constant modulus, then decision directed), and hands 12-bit soft symbols to the APSK demapper. Each beam of a beam-hopping frame keeps its own tap set, which is saved at the end of its dwell and restored at its next visit. This note gives what is seen at the ports and registers, fully enough to verify the block from. The arithmetic in section `Output function`_ is bit-exact: the reference model (model/beq_model.py) computes it and the RTL must give the same soft symbols for the same accepted samples and register settings, whatever the timing of the handshakes.

Ports
-----

Every input is registered at the boundary and every output comes from a flop, except that ``sym_ready`` drives the load enable of the output skid buffer directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 144 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 36 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - configuration reset, active low, asserted asynchronously
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1
     - clk
     - sample stream handshake
   * - ``smp_i``, ``smp_q``
     - in
     - 10
     - clk
     - T/2 sample, two's complement
   * - ``dwl_start``
     - in
     - 1
     - clk
     - sideband of the sample beat, set on the first sample of a dwell
   * - ``dwl_beam``
     - in
     - 6
     - clk
     - beam ID of the dwell, read only with ``dwl_start``
   * - ``sym_valid``, ``sym_ready``
     - out, in
     - 1
     - clk
     - soft-symbol stream handshake
   * - ``sym_i``, ``sym_q``
     - out
     - 12
     - clk
     - soft symbol, two's complement
   * - ``sym_dwell``
     - out
     - 1
     - clk
     - set on the first symbol of a dwell
   * - ``sym_beam``
     - out
     - 6
     - clk
     - beam of the dwell that the symbol belongs to
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - cfg_clk
     - four-phase request and acknowledge
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 6, 16
     - cfg_clk
     - access, held from the rise of ``reg_req`` until ``reg_ack`` rises
   * - ``reg_rdata``
     - out
     - 16
     - cfg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - scan chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``

Streams
-------

A transfer on either stream happens on a rising edge of ``clk`` at which valid and ready are both high. A source may raise valid at any time and must then hold it and its data until the transfer. A sink may change ready at any time.

Samples
~~~~~~~

Samples arrive in order at up to one per cycle. Timing recovery sends one sample every four cycles on average (36 Msps), and the block keeps up with that rate indefinitely while every dwell has at least four samples. ``smp_ready`` is high while the sample buffer (512 entries) has room, and falls only when 511 accepted samples wait in it, which happens only when the demapper stalls the output for long enough, or when a run of dwells shorter than four samples arrives at that rate. A sample beat carries ``dwl_start`` and ``dwl_beam``. ``dwl_beam`` is read only on a beat with ``dwl_start`` high.

Pairing and dwells
~~~~~~~~~~~~~~~~~~

The equalizer runs at two samples a symbol. We number the samples of a dwell from 0, starting at the sample that carries ``dwl_start``, and symbol n of the dwell is formed when samples 2n and 2n+1 are both present. The rules below fix which samples form symbols.

* Samples accepted after ``rst_n`` is released and before the first sample with ``dwl_start`` are dropped, and each is counted in ``DROPPED`` when it reaches the engine, without waiting for another sample.
* A sample with ``dwl_start`` ends the previous dwell and starts a new one on beam ``dwl_beam``. The boundary runs as soon as that sample reaches the engine. If the previous dwell has an odd number of samples, its last sample forms no symbol, is dropped and is counted in ``DROPPED`` once the marked sample behind it has been accepted. Until then it waits for a partner.
* A dwell of one sample therefore forms no symbol. Its boundary still runs: the previous beam's taps are saved, and this beam's taps are restored and saved back unchanged.
* A dwell with ``dwl_start`` on a beam it already is on is a new dwell (a boundary runs, taps are saved and restored).

Soft symbols
~~~~~~~~~~~~

Soft symbols leave in order, one for each symbol formed. ``sym_dwell`` is high on symbol 0 of each dwell, and ``sym_beam`` carries that dwell's beam on every symbol. Soft symbols are held in a 512-entry history buffer, so the demapper can stop taking them across the hop gap. While the history buffer is full the equalizer stops, the sample buffer fills, and ``smp_ready`` falls. No symbol and no sample is lost or duplicated in any pattern of ``smp_valid`` and ``sym_ready``.

Throughput
~~~~~~~~~~

With a sample offered every four cycles and ``sym_ready`` always high, one soft symbol leaves every eight cycles on average, through dwells of four or more samples and their boundaries. A boundary (save of the old beam, restore of the new one) holds the engine for a few cycles, so after a dwell of an even number of samples its last symbol and the first of the next leave 11 cycles apart instead of 8 (18 after a dwell of odd length, whose last sample is dropped), and the engine then catches up at up to one symbol every four cycles. The time from the first soft symbol of a dwell of 2N samples to the first soft symbol of the next dwell is therefore exactly 8N cycles whenever the dwell before it also has an even number of samples.

Output function
---------------

Notation
~~~~~~~~

All quantities are integers. ``rhu(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)`` for k of 1 or more (rounding half up), ``sat_n(v)`` clamps v to ``[-2^(n-1), 2^(n-1) - 1]``, and ``>>`` is an arithmetic shift (floor). A complex value has a real part (``_r``, port suffix ``_i``) and an imaginary part (``_i``, port suffix ``_q``), and each operation below applies to both parts unless the formula says otherwise.

Scales
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Unit
   * - sample x
     - 10, signed
     - 2^-9
   * - tap w
     - 18, signed
     - 2^-16 (one is 65,536)
   * - filter tap wf = w >> 6
     - 12, signed
     - 2^-10
   * - soft symbol y, decision d, error e
     - 12, signed
     - 2^-9
   * - power p = y_r^2 + y_i^2
     - 24, unsigned
     - 2^-18
   * - CMA modulus R (register)
     - 16, unsigned
     - 2^-12
   * - ring radius r (register)
     - 11, unsigned
     - 2^-9
   * - angle (CORDIC, phase offsets)
     - 16, unsigned
     - 2^-16 of a turn

Filter
~~~~~~

The delay line holds the last ``NTAPS`` samples of the current dwell and is cleared to zero at the start of each dwell. For symbol n of a dwell, the regressor is ``X_n[k] = s(2n+1-k)`` for k from 0 to NTAPS-1, where ``s(j)`` is sample j of the dwell and ``s(j) = 0`` for j below 0. With ``W_n`` the tap set used by symbol n and ``wf_k = W_n[k] >> 6`` taken separately on the real and imaginary parts:

* ``acc_r = sum_k (wf_k_r * X_n[k]_r - wf_k_i * X_n[k]_i)``
* ``acc_i = sum_k (wf_k_r * X_n[k]_i + wf_k_i * X_n[k]_r)``
* ``y_n = sat_12(rhu(acc, 10))``

The sum is exact; nothing saturates before the final rounding. ``y_n`` is the soft symbol on ``sym_i`` and ``sym_q``.

Mode
~~~~

Each beam has a count of the symbols that it has started, which is 0 for a beam not visited since ``rst_n`` and is saved and restored with its taps. Symbol n uses constant-modulus (CMA) error when the count, before symbol n is counted, is below ``CMA_LEN``, and decision-directed (DD) error otherwise. Every symbol formed is counted, including the last four of a dwell, whose corrections are discarded. The count saturates at 65,535. The mode of a symbol and its count therefore depend only on the beam's history of symbols, not on when they were processed.

CMA error
~~~~~~~~~

* ``p = y_r^2 + y_i^2``
* ``m = sat_12(rhu(64 * R - p, 9))``
* ``e = sat_12(rhu(y * m, 9))``, on each part of y

DD error
~~~~~~~~

The slicer finds a ring from the power, a point on that ring from the angle, and the decision d from a sine table. ``MODE`` selects the constellation:

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - Constellation
     - Points on rings 0, 1, 2 (M)
   * - 0
     - QPSK
     - 4
   * - 1
     - 8PSK
     - 8
   * - 2
     - 16APSK
     - 4, 12
   * - 3
     - 32APSK
     - 4, 12, 16

Ring. With ``q = 4p``, ``t0 = (r0 + r1)^2`` and ``t1 = (r1 + r2)^2`` (the squared midpoints, scaled by four, so no rounding is involved), the ring is 0 for QPSK and 8PSK, ``[q >= t0]`` for 16APSK, and ``[q >= t0] + [q >= t1]`` for 32APSK. This holds for any radii, including radii out of order or zero. The register file recomputes t0 and t1 whenever a radius is written.

Angle. A CORDIC in vectoring mode gives the angle theta of y:

1. ``x = 4 y_r``, ``v = 4 y_i``, ``z = 0``. If ``x < 0``, then ``x = -x``, ``v = -v`` and ``z = 32768``.
2. For i from 0 to 11, with ``a_i = floor(65536 atan(2^-i) / (2 pi) + 1/2)``: if ``v >= 0``, then ``x, v, z = x + (v >> i), v - (x >> i), z + a_i``; otherwise ``x, v, z = x - (v >> i), v + (x >> i), z - a_i``, all from the old values.
3. ``theta = z mod 65536``.

The table ``a_i`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5. Here x stays within 0 to 19,078 and v within -8,192 to 8,192, and z may be kept modulo 65,536 throughout. A point on a decision boundary is decided by the CORDIC's residual error: y = (100, 0) gives theta = 65533, so QPSK with the reset phase offsets picks (181, -181).

Point. With ``phi`` the phase offset and ``r`` the radius of the ring, and M its number of points:

* ``rel = (theta - phi) mod 65536``
* ``idx = ((rel * M + 32768) >> 16) mod M``
* ``a = (phi + floor((2 * idx * 65536 + M) / (2 M))) mod 65536``, the point's angle rounded half up
* ``b = rhu(a, 6) mod 1024``

Decision. The quarter-wave table is ``S[j] = floor(16384 sin(2 pi j / 1024) + 1/2)`` for j from 0 to 256. With ``sinq(b)`` equal to ``S[j]``, ``S[256-j]``, ``-S[j]`` or ``-S[256-j]`` for ``b >> 8`` of 0, 1, 2 or 3 and ``j = b mod 256``, and ``cosq(b) = sinq((b + 256) mod 1024)``:

* ``d_r = sat_12(rhu(r * cosq(b), 14))``, ``d_i = sat_12(rhu(r * sinq(b), 14))``
* ``e = sat_12(d - y)``

Tap update
~~~~~~~~~~

The error of symbol n corrects the taps from symbol n+4 on, exactly. With s the step exponent of symbol n's mode (``STEP`` as it stands when symbol n is formed, as are ``MODE``, ``CMA_R``, the radii and the phases for its error) and X_n its regressor:

* ``c_r = e_r * X_n[k]_r + e_i * X_n[k]_i``, ``c_i = e_i * X_n[k]_r - e_r * X_n[k]_i``, which is e times the conjugate of the sample
* ``W_(n+4)[k] = sat_18(W_(n+3)[k] + rhu(c, s + 2))`` for each k and each part

Symbols 0 to 3 of a dwell use the restored set. The set saved at the end of a dwell is the one used by its last symbol, and the corrections of the last four errors are discarded. A dwell with no symbol saves the set that it restored. The set restored for a beam not visited since ``rst_n`` is the initial set: tap NTAPS/2 is 65,536 (one) on the real part and every other part is zero. Its count is 0.

Registers
---------

The register file is written and read through the four-phase port on ``cfg_clk``. Addresses not listed read as zero and ignore writes. Writes to read-only registers are ignored, except for ``DROPPED`` and ``SATURATED``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``MODE``
     - 1:0
     - 0
     - constellation, see `DD error`_
   * - 0x01
     - ``CMA_LEN``
     - 15:0
     - 0x0400
     - symbols of a beam adapted in CMA before DD
   * - 0x02
     - ``CMA_R``
     - 15:0
     - 0x0400
     - CMA modulus R, unit 2^-12
   * - 0x03
     - ``STEP``
     - 6:4, 2:0
     - 0x24
     - DD step exponent less 8 (bits 6:4), CMA step exponent less 8 (bits 2:0); step 2^-s, s from 8 to 15
   * - 0x04 to 0x06
     - ``RADIUS0`` to ``RADIUS2``
     - 10:0
     - 0x100, 0, 0
     - ring radii r0 to r2, unit 2^-9
   * - 0x08 to 0x0A
     - ``PHASE0`` to ``PHASE2``
     - 15:0
     - 0x2000, 0, 0
     - ring phase offsets, unit 2^-16 of a turn
   * - 0x10
     - ``DROPPED``
     - 15:0
     - 0
     - samples dropped (read only, saturating at 0xFFFF, cleared by any write)
   * - 0x11
     - ``STATUS``
     - 9, 8, 5:0
     - 0
     - adaptation mode ``DD`` (bit 9, from release 2.2), current-beam flag (bit 8) and current beam (bits 5:0), read only
   * - 0x12
     - ``TAPS``
     - 4:0
     - NTAPS
     - tap count, read only
   * - 0x13
     - ``SATURATED``
     - 13:8, 0
     - 0
     - beam of the first clamp (bits 13:8) and tap-saturation flag (bit 0), read only, cleared by any write, from release 1.1
   * - 0x14
     - ``REVISION``
     - 7:4, 3:0
     - 0x0030
     - release number, major (bits 7:4) and minor (bits 3:0), read only, from release 2.1 (0x0021 there, 0x0022 in release 2.2, 0x0040 in release 4.0)

Unused bits read as zero. When a write to ``DROPPED`` and a drop meet in one cycle, the counter reads 1 after them. A read of ``DROPPED``, ``STATUS`` or ``SATURATED`` returns a value that the register held during the access.

Saturation status
~~~~~~~~~~~~~~~~~

``SATURATED`` is present from release 1.1. Release 1.0 reads the address as zero, like any address not listed.

The flag is set when a tap write of the updater has at least one part clamped by ``sat_18`` in `Tap update`_, that is, when the unsaturated sum lies outside -2^17 to 2^17 - 1. Bits 13:8 hold the beam of the slot whose write first set the flag since it was last cleared. This is the beam of the dwell that the slot belongs to, even when the next dwell's boundary has already started, and later clamps change neither field. Only writes of the updater count. A restore from the tap bank and the initial set never saturate, and the discarded corrections of the last four symbols of a dwell are never written. The reference model lists every clamped write with the beam of its slot.

The flag is set two ``clk`` cycles after the tap write. Any write to ``SATURATED`` clears the flag and the beam, whatever its data. ``rst_n`` clears both, and ``cfg_rst_n`` leaves them as they are. A set and a clear that reach the flag in the same cycle leave it set, with the beam of that set. A clamp written within two cycles before the clear is performed may or may not survive it, and that order is free. A clamp in a dwell whose marked sample is accepted after the acknowledge of the clear always sets the flag. A host that needs an exact value therefore clears the register while no sample is offered and every symbol has left.

Adaptation mode
~~~~~~~~~~~~~~~

Bit 9 of ``STATUS`` (``DD``) is present from release 2.2 and reads 0 in earlier releases. It is 1 while the count of the current beam (see `Mode`_) has reached ``CMA_LEN``, so that a symbol started now would use DD error, and 0 while the count is below it. The count grows as each symbol enters the filter, a few cycles before its soft symbol leaves. A write of ``CMA_LEN`` moves the bit at once, without traffic, so every read after the write's acknowledge compares with the new value. Outside a dwell boundary it is therefore the mode of the beam in bits 5:0.

At a boundary the new beam's count is loaded from the tap bank later than the beam number. With T the ``clk`` cycle in which the boundary is decided (the marked sample reaches the engine), bits 8 and 5:0 give the new beam from cycle T+1, while bit 9 gives the old beam's mode in the eight cycles T+1 to T+8 and the new beam's from T+9. A read whose value is taken in that window returns the new beam with the old beam's mode. The window is the same for a beam restored from the tap bank and for one not visited since ``rst_n`` (count 0), and a boundary onto the same beam changes nothing.

.. list-table::
   :header-rows: 1

   * - Case
     - Bit 9 reads
   * - bit 8 is 0 (no dwell since ``rst_n``)
     - 1 only if ``CMA_LEN`` is 0, because the count is 0
   * - ``CMA_LEN`` of 0
     - 1 at all times, before the first dwell too
   * - ``CMA_LEN`` of 0xFFFF
     - 1 only once the current beam's count has saturated at 65,535, after 65,535 symbols of that beam since ``rst_n``, and then for every later read of that beam
   * - after ``rst_n`` alone
     - 0, since every count is cleared and ``CMA_LEN`` returns to 0x0400 (1 at once if ``CMA_LEN`` is then written 0)
   * - after ``cfg_rst_n`` alone
     - as before the reset, since the count and ``CMA_LEN`` are untouched
   * - after both resets
     - 0, as after ``rst_n`` alone

Firmware takes ``DD`` only from a read whose beam (bits 5:0, with bit 8 set) equals that of its previous read. Two reads are at least 17 ``clk`` cycles apart, so the previous read has already seen the new beam, in T+1 or later, and the later read lies past T+8. The rule needs more than eight cycles, and the figure of 17 holds with margin: each read takes its value a fixed number of ``clk`` cycles after the core sees its request, give or take one cycle of synchronizer phase, and the next request is taken only after the previous acknowledge has fallen, at least five ``cfg_clk`` periods after the previous request (see `Register port`_). Two reads are therefore at least 5 x 27.778 ns less one ``clk`` cycle apart, which is 21 cycles at 6.25 ns. The rule can fail only when the block leaves the beam and comes back to it between the two reads, which needs a dwell of a few samples in between.

Revision
~~~~~~~~

``REVISION`` is present from release 2.1, which reads 0x0021, release 2.2 reads 0x0022, release 3.0 reads 0x0030 and release 4.0 reads 0x0040. Releases 1.0, 1.1 and 2.0 read the address as zero, like any address not listed. Firmware tells the releases apart by two reads: a non-zero ``REVISION`` gives the release (0x0021, 0x0022, 0x0030 or 0x0040), and otherwise a ``SATURATED`` that can be set tells release 1.1 or 2.0 from release 1.0. Releases 1.1 and 2.0 have the same function and registers and differ only in the core clock that the chip gives them. Releases 2.1 and 2.2 differ only in ``REVISION`` and in bit 9 of ``STATUS``. Release 3.0 has the function and registers of release 2.2, bit for bit and cycle for cycle at every port, and differs from it only in ``REVISION``, as a new implementation at the 160 MHz grade. Release 4.0 is release 3.0's function with 16 taps at 144 MHz: ``TAPS`` reads 16 where every earlier release reads 12, and ``REVISION`` reads 0x0040, so either register tells it from release 3.0. Its soft symbols follow the output function with NTAPS = 16.

The value is a constant. Writes are ignored, and neither reset changes it, so the first read after the release of ``rst_n``, of ``cfg_rst_n`` or of both returns the release's value (0x0022 in release 2.2, 0x0030 in release 3.0, 0x0040 in release 4.0), with the acknowledge timing of any other read.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until ``reg_ack`` rises.
2. The block performs the access in the core and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from the same edge until ``reg_ack`` falls.
3. The host lowers ``reg_req``. ``reg_ack`` stays high until the first ``cfg_clk`` edge that sees ``reg_req`` low, and then falls.
4. The host may raise ``reg_req`` again once ``reg_ack`` is low.

A request is taken only when ``reg_req`` is high, ``reg_ack`` is low and the previous access has been completed on both sides, so a host that raises ``reg_req`` again at once may wait a few cycles longer. An access takes five or six ``cfg_clk`` cycles in every release, from the edge after which ``reg_req`` rises to the first edge at which ``reg_ack`` is high. At 160 MHz it takes five in about 44% of phases against ``cfg_clk``. Each access is performed exactly once, and the handshake is the same in every release. ``cfg_clk`` may stop between accesses, while ``reg_req`` and ``reg_ack`` are low.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write while the engine runs
     - the new value applies from a symbol between the first symbol whose soft symbol has not left when ``reg_req`` rises and the first slot started after the acknowledge; which one is free, so a host changes ``MODE``, ``CMA_LEN``, ``CMA_R``, ``STEP``, radii and phases only while no sample is offered and every symbol has left
   * - write to ``DROPPED`` in the cycle of a drop
     - the counter reads 1 afterwards
   * - sample write and head read on one sample-buffer bank
     - the write goes first and the read waits a cycle; order and data are kept
   * - symbol write and drain read on one history bank
     - the write goes first and the read waits a cycle; order and data are kept
   * - ``dwl_start`` during a stall or while the engine catches up
     - the marker travels with its sample, and the boundary runs when that sample reaches the engine; soft symbols are those of the model
   * - boundary while the history buffer is full
     - the save and restore run, and the new dwell's first symbol waits for room; soft symbols are those of the model
   * - ``dwl_start`` on two samples in a row
     - both boundaries run in order, the first dwell forms no symbol
   * - write to ``SATURATED`` while the updater clamps a tap
     - a set that reaches the flag in the cycle of the clear wins, and a clamp written within two cycles before the clear may or may not survive it, see `Saturation status`_

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a two-flop synchronizer in its own domain, and the minimum length of each is 4 ``cfg_clk`` periods (111.2 ns, 16 ``clk`` periods) with both clocks running, long enough for the synchronizers of both domains and for the core to see the request level fall.

``rst_n`` alone
   The data path, the sample and history buffers (their contents are lost), the register file, the per-beam saved flags (every beam becomes unvisited), the current-beam flag, the tap register (initial set), ``DROPPED`` and ``SATURATED`` are cleared. ``smp_ready`` and ``sym_valid`` are low from the assertion until at least two ``clk`` edges after the release, so no sample is accepted and no symbol is offered while the logic behind them is in reset. ``smp_ready`` rises at the third ``clk`` edge after the release (the fourth when the release falls close to an edge). After the release, samples are dropped until the first ``dwl_start``. On the register port, an access that the core completed before ``rst_n`` fell may still be acknowledged in the next three ``cfg_clk`` cycles. Otherwise no acknowledge rises while the core is in reset, and an access not yet acknowledged is carried out after the core leaves reset (a write then lands in the freshly reset register file). An access already acknowledged is never repeated.

``cfg_rst_n`` alone
   The bridge's request level, its acknowledge synchronizer and ``reg_ack`` are cleared. The held access (``reg_we``, ``reg_addr``, ``reg_wdata`` as captured), the register file and the data path are untouched. A write whose request reached the core is performed whole, and any other is not performed. The host lowers ``reg_req`` while ``cfg_rst_n`` is low.

Both together
   Both of the above. The register file holds its reset values afterwards, and no access that was pending is performed.

Test modes
----------

In functional mode ``test_mode`` and ``scan_en`` are low. In scan shift both are high, both clocks run at 25 MHz, the reset synchronizers are bypassed, and the SRAMs are disabled. Chains 0 to 7 hold the ``clk`` flops and chain 8 the ``cfg_clk`` flops.
