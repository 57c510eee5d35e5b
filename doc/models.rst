Pipeline models
===============

The append and dispatch pipelines of the slice read the pixel tables and write them back a few cycles
later, so both are checked as Murphi models before their RTL. Each model runs the pipeline cycle by cycle
with its tables, the valid and sealed maps, the free-node counter and both bin buffers, and with only
the stalls and bypasses that the specification's section Slice states. Every fragment carries its
arrival number and its bin tag through the node bank, so that the model can tell where each one went.

You run both models with ``make model``, which calls ``model/run.sh``. The script turns each model into
C with rumur, compiles it with ``cc -O2 -mcx16 -pthread``, runs it on four threads and fails unless the
verifier reports no error within five minutes.

Sizes
-----

Both models use the smallest slice in which requests collide.

==========================  =======  ==============
Item                        Model    Slice
==========================  =======  ==============
Node banks per buffer       1        4
Pixels per bank             2        64
Nodes per bank              6        256
Bin buffers                 2        2
Bin tags                    2        1,024
Quads per stream, append    8        unbounded
Quads per stream, dispatch  6        unbounded
Output queue                3 beats  set by the RTL
``cfg_wave_beats``          0 or 1   0 to 7
==========================  =======  ==============

One bank carries one pixel of every quad, so a model quad covers pixel 0, pixel 1 or neither. Six nodes
are the fewest in which a pass can close full after a first fragment, later fragments and a sealed pixel.
With two pixels and one lane a wave holds at most two beats, so ``cfg_wave_beats`` of 0 and 1 cover every
case. The last quad of a stream carries ``quad_last``. Once every fragment has left and both buffers are
free, the stream starts again, which keeps the final state from counting as a deadlock.

Each clock rule takes the quad that the FIFO offers on that edge (or none), the level of ``wave_ready``
and the beat limit of a pass that opens. Fields of an empty stage, a free buffer and a popped node are
undefined. A read of an undefined value is an error, so a collided read, an unwritten table word and a
node read past the end of a list all stop the run.

Append model
------------

``model/append.m`` holds the slice port register, A0, A1 and the A2 copy of the last table write. A0 closes
the pass on a tag change, opens the next buffer, looks up the maps and allocates from the free-node counter.
The table read of A0 returns an undefined word when A1 writes the same word on the same edge. A1 takes the
tail and count from A2 when A2 wrote the same pixel, writes the node at the old tail (or at the new head)
and writes the table word under the mask. A closing buffer passes to dispatch on the edge at which its last
A1 write lands. Dispatch is one step here: it walks every valid list by its count, checks each fragment
and frees the buffer.

Dispatch model
--------------

``model/dispatch.m`` holds D0, D1 and D2 with the in-flight window, the wave state, the credit count of the
output queue and the buffer release. The append side is the same A0 and A1 with the forward taken as
correct (the append model checks it), so that a closing buffer still has writes in flight. D0 picks the
lower eligible pixel and reads its table word, which is undefined when D2 writes the same word on that edge.
D1 reads the node at head. D2 checks the fragment, writes head and count, clears the valid bit of an
emptied list and places the beat in the queue. The beats are checked as they enter the queue, which gives
the same order as at the port.

What the models check
---------------------

==================================================================  =================================================================
Check                                                               Error raised when
==================================================================  =================================================================
Order per pixel                                                     a fragment leaves before an older one of its pixel
Exactly once                                                        a fragment leaves twice, or a stream ends with one still inside
Bin tag                                                             a fragment leaves in a pass of another bin
Buffer ownership                                                    append writes a buffer that is not sorting, dispatch works on one
that is not dispatching, or both engines use one buffer in a cycle
Table data                                                          either engine uses a table word read on the edge of its write, or
dispatch reads a word or node that append has not written
Allocation                                                          a node is written twice in a pass, or a pass closes full with
nodes left
Waves                                                               a wave passes its beat limit or holds a pixel twice, a pass ends
inside a wave, ``wave_bin_last`` falls inside a wave, or a wave
that ended short of its limit and of the pass is followed by a
pixel that was not in it
Output queue                                                        a beat is placed in a full queue
Deadlock                                                            a state's only successor is itself (rumur stuttering detection)
Livelock (append model only)                                        a state from which the stream cannot drain (``liveness``)
==================================================================  =================================================================

Decisions the models fix
------------------------

The specification leaves the following open. The models fix them as below, and the RTL must do the same.

* A0 sets the valid bit, sets the sealed bit and lowers the free-node counter on the edge at which the
  quad leaves A0. The next quad, one cycle behind, must see all three, because the forward carries only
  tail and count.
* The sealed map is cleared and the free-node counter is set to 256 when a pass opens. The valid map needs
  no clearing, because dispatch has emptied it.
* Nodes are taken in address order from the free-node counter, so the node taken is 256 less the count of
  free nodes.
* The forward from A2 compares the pixel only, not the buffer. The first quad of a pass holds only first
  fragments, which ignore the table word, so a match across buffers is harmless.
* A sealed fragment's node has no defined next field. D2 loads head from next only when the list goes on.
* A pass closed full keeps its quad at the port, and the quad retries on the next cycle in the next buffer.
  On a tag change the next buffer opens in the same cycle, if it is free.
* D0 ends a wave on the beat limit or with the pass's last fragment. A shorter wave ends when its newest
  beat is in D2, no later beat has been issued and no pixel outside the wave is eligible. By then every
  pixel popped in the wave before has landed, so the wave can wait for it. Ending the wave at D0, when no
  other pixel was eligible at the pick, let a pixel in flight miss the next wave.
* A beat is the last of its pass when no valid bit remains after its D2 write. It then always carries
  ``wave_last``, and it carries ``wave_bin_last`` unless the pass closed full.
* The beat of an empty pass takes a queue credit like any other beat, and its buffer is freed when that
  beat leaves D2.
* Dispatch takes a closed buffer in the first cycle after its hand-off edge and picks in that same cycle.

Cases that fail
---------------

Each check was seen to fail once, on a copy of a model with one rule changed. The failing input becomes a
testbench case of the ``hazard`` or ``handoff`` run.

=============================================  ========================================
Rule changed                                   First error
=============================================  ========================================
Valid bit set in A1 instead of A0              fragment out of order, lost or repeated
Sealed bit set in A1 instead of A0             node written twice
Sealed map kept when a pass opens              pass closes full with nodes left
No forward from A2                             table read met a write without a forward
Hand-off when the last quad leaves A0          append writes a buffer it does not own
In-flight window of two cycles, or none        buffer freed with work in flight
Wave end on the beat limit alone               bin ends inside a wave
Short wave ended at D0 with no other eligible  a short wave left a pixel outside it
Beat of an empty pass placed without a credit  output queue overflows
=============================================  ========================================

What the models leave out
-------------------------

* One bank only, so the all-or-nothing rule of a quad across four banks and the lockstep of the four lanes
  are not checked. The testbench covers them.
* Data fields other than the arrival number and the bin tag.
* Resets, the configuration register and the events.
* The output queue's own storage and ``wave_valid`` holding its data, because beats are checked as they
  enter the queue.
* Livelock in the dispatch model. Its liveness proof ran past five minutes, so the dispatch model checks
  only deadlock. The append model checks both.
* Streams longer than eight quads (append) or six quads (dispatch). Six quads are enough to close a pass
  full and continue the bin in the next buffer.

Results
-------

These figures come from ``model/run.sh`` on four threads.

========  =========  ===========  =====  ======
Model     States     Rules fired  Time   Errors
========  =========  ===========  =====  ======
append    5,241,122  32,631,868   184 s  none
dispatch  7,457,842  43,036,916   75 s   none
========  =========  ===========  =====  ======

Most of the append run is the liveness proof, which runs on one thread after 21 s of search.
