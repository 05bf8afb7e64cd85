place-1: first placement of the full design
===========================================

The first run of the whole flow on the real RTL (commit 6f2fb8b, LANES = 3) reached detailed placement with 59,464 cells and 9,113 um^2 of cells in a core of 171.7 x 107.5 um from 54.0% starting utilization. Setup at the slow corner with ideal clocks was -46.9 ps (TNS -430.9 ps), inside the 5% aim. The slice registers were 99.2% within two rows of their scripted sites, and the SLVT share was 7.2%.

Two RTL changes followed from the bench and the mutation run (a stage end that waited for the last parent beat, and the child buffer's write), and the next placement was made on them.
