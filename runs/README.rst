.. ===========================================================================
.. README.rst : table of eq_slice flow runs
.. ===========================================================================

==============
eq_slice runs
==============

Every flow run that decided something is listed in the following table. Each
has a record that carries the run's name in its title. Slack is at the slow corner in the flow's own timing (placement
parasitics, ideal clocks), and hold at the fast corner. Area is the flow's
design area of the placed cells and memories. The DRC column stays empty
until a run reaches detailed routing. Sign-off rows give sign-off's own
figures: slack with extracted parasitics, hold at the fast corner and the
cell area without fill.

===  =======  ========  =============  ======  ======  =======  ========  ===  ========  ======
Run  Commit   FFE_TAPS  Stage          WNS ps  TNS ps  Hold ps  Overflow  DRC  Area um2  Cells
===  =======  ========  =============  ======  ======  =======  ========  ===  ========  ======
R1   56149d8  11        placement      +164.6  0       -9.9     0.0997    --   8,487     --
R2   1359a8b  7 to 15   synthesis      --      --      --       --        --   --        --
R3   9e0b816  7         placement      +147.8  0       -10.2    0.195     --   7,670     56,318
R4   9e0b816  7         global route   +46.0   0       +20.0    0         --   --        60,024
R5   9e0b816  7         final          +89.8   0       +15.3    0         0    --        60,024
R6   9e0b816  7         sign-off       +100.0  0       +16.6    0         0    7,454     60,024
R7   5172c6f  7         final          +85.9   0       +13.8    0         0    7,998     59,883
R8   e864fe9  7         sign-off       +92.6   0       +14.3    0         0    7,401     59,883
R9   1986706  7         ECO, sign-off  +92.6   0       +14.3    0         0    7,401     59,883
R10  7c856a7  7         make signoff   +92.6   0       +14.3    0         0    7,401     59,883
R11  9aba208  7         make signoff   +50.8   0       +15.7    0         0    7,152     58,157
R12  4c09daf  7         make signoff   +50.8   0       +15.7    0         0    7,152     58,157
R13  80a6cc3  7         make signoff   +50.8   0       +15.7    0         0    7,152     58,157
R14  24b5899  7         sign-off       +13.3   0       +13.9    0         0    7,144     58,074
R15  51cf6a9  7         make signoff   +13.3   0       +13.9    0         0    7,144     58,074
R16  482b61c  7         global route   +3.6    0       +20.0    0         --   7,765     58,288
R17  834796e  7         global route   +0.6    0       +20.0    0         --   7,872     58,768
R18  f7a6d00  7         final          +2.9    0       +11.6    0         0    7,985     58,964
R19  3f5f549  7         sign-off       +37.7   0       +12.7    0         0    7,365     59,502
R20  31cb329  7         stopped        --      --      --       0         0    --        --
R21  a66144c  7         make signoff   +37.7   0       +12.7    0         0    7,365     59,502
R22  5b9a463  7         make signoff   +37.7   0       +12.7    0         0    7,365     59,502
R23  21f7acd  7         ECO, stopped   --      --      --       --        --   --        59,502
R24  fc3b92e  7         ECO 1, checks  +37.7   0       +12.7    0         29   7,365     59,502
R25  fc90f4d  7         ECO 1, checks  +37.7   0       +12.7    0         30   7,365     59,502
R26  113a642  7         cut off        --      --      --       --        --   --        --
R27  f2311d1  7         failed         +37.7   0       +12.7    0         --   7,365     59,502
R28  606a1e7  7         ECO 1, checks  +37.7   0       +12.7    0         0    7,365     59,502
R29  4fe0c33  7         make signoff   +37.7   0       +12.7    0         0    7,365     59,502
===  =======  ========  =============  ======  ======  =======  ========  ===  ========  ======
