# every signal wire that starts on M5 moved to M6, above the partition's routing layers
/^NETS/,/^END NETS/s/ ROUTED M5 / ROUTED M6 /
