==============================================================
lead1: SRAM clock lead over the driving registers, final views
==============================================================

``make sram-lead BUILD_DIR=build/cqi_r7 SIGNOFF_OUT=build/signoff9`` (scripts/sram_lead.tcl)
on route7's final database with signoff9's extracted parasitics, one corner a session. For
each macro: the mean clock arrival of the registers that drive its inputs, the macro's own clock
arrival, the lead (the first less the second), the worst setup and hold slack at its input pins
under the project's SDC (without sign-off's 5% OCV and SRAM derate), and the buffers and delay
cells strung in front of those pins (placement, repair and hold buffers alike). Times in ps::

    macro        registers    macro     lead      setup       hold  buffers
    FF
    u_ch0           270.0    219.9     50.1      471.8       14.6       29
    u_ch1           269.9    205.8     64.1      459.3       53.1      149
    u_ch2           269.9    197.4     72.5      441.0       76.2      158
    u_fac0          260.3    204.3     56.1      551.1       24.7        1
    u_fac1          263.7    186.3     77.5      488.5       52.1       37
    u_mi            288.3    215.0     73.3      479.9       49.0       13
    TT
    u_ch0           348.5    282.0     66.5      373.0       40.5       29
    u_fac1          341.1    237.0    104.1      364.0       91.6       37
    SS
    u_ch0           491.1    394.6     96.5      192.0       85.7       29
    u_fac1          478.9    329.7    149.2      144.1      157.5       37

Every macro's branch is 50 to 78 ps early at FF, about the 60 ps that the design review's fifth
finding sets; u_ch0 (50.1 ps) and u_fac0 (56.1 ps) are the least early, and have the least hold
slack at their inputs (14.6 and 24.7 ps at FF). route7's repair stage put no hold buffer on an
SRAM input ("hold buffers on SRAM inputs: 0" in its log), against 133 in cts1 and 78 in cts2.
The 28 ps lead of u_fac1 quoted earlier was read on signoff6's views; on route7's it is 77.5 ps.

The script stops with status 1 when a macro or a register has no clock arrival or an input pin
has no timing check; given a parasitics file that does not exist it stopped with status 1
("cannot read file").
