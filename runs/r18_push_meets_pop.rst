R18 bench part for a push at the leaving edge of the head
=========================================================

The release 1.1 review left two cases that no bench part aimed at: a push carried out at the edge at which the head of a full queue completes (E3 in *Design review*), and a ``CONTROL`` write whose clear bits meet an abort that waits for the packet register (E4). The part ``push_meets_pop`` of bench run ``descriptors`` was added to the bench patch of release 1.1 for them, and two faults were planted against it. Every run below used the simulator on a copy of the project with the release 1.1 patches applied, as ``make eco-bench`` makes it.

The part passes, and with it the whole bench: twelve runs, ``descriptors`` in 3.7 s. The two sweeps read, for each offset of the free edge (valid push, rejected push; ``STATUS[7:0]`` after the head has left)::

    completion, offsets -4 to -2: 28, 87    completion 1 to 3 edges after the request was taken
    completion, offsets -1 to  5: 47, c7    completion 4 to 10 edges after
    abort,      offsets -4 to -2: 28, 87
    abort,      offsets -1 to  5: 47, c7

0x28 is a valid push queued behind the seven left, 0x47 one dropped into the full queue, 0x87 and 0xC7 the same for a rejected push. Each sweep passes once from queued to dropped, at the same offset for both kinds.

A temporary probe of the scheduler's push enable, pop and count, added to the copy's bench and then removed, printed the edge of each ``DESC_HI`` push. Only the four trials at free offset -1 (both sweeps, both kinds) carried out the push on the edge at which the head left, with eight jobs counted before it, and all four read ``STATUS[6]`` set.

Each new fault was planted in a copy, and the run ``descriptors`` was made once with the new bench and once with the bench as it was before the part was added::

    eco_rejected_sees_pop      new bench: FAIL  completion at free offset -1: valid push dropped, rejected push left STATUS[6]
                               old bench: pass
    eco_clear_waits_for_abort  new bench: FAIL  abort waiting for the packet register, sticky bits cleared by its write:
                                          register 001 reads 000000a8, expected 00000028
                               old bench: pass

The first attempt at the part placed the ``DESC_HI`` request at a ``cfg_clk`` edge clear of ``clk`` edges and counted offsets from the request. The abort sweep then disagreed between a valid and a rejected push at one offset, because the register port's front end takes the request one ``cfg_clk`` edge after the pins change, and from there the synchronizer's first edge moved by one between trials. Counting from the edge at which the front end takes the request, and keeping that edge clear of ``clk`` edges, made every trial repeat. The sign-off runs of this bench are R19.
