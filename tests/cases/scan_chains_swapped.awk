# swaps the instances at positions 100 and 101 of every chain
BEGIN {
    FS = "\t"
    OFS = "\t"
}

$2 == 100 {
    held = $0
    next
}

$2 == 101 {
    split(held, first, "\t")
    print $1, 100, $3, $4, first[5]
    print first[1], 101, first[3], first[4], $5
    next
}

{
    print
}
