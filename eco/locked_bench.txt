run,message,reason
registers,"unlisted after a write at 014 reads 0000000f, expected 00000000","release 1.2 places L2_GAP at 0x014, so the all-ones write that release 1.1 makes to this unlisted address now sets the gap field to 15 and reads back"
