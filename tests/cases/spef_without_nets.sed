# the parasitics of every tenth net taken out, the header, name map and other nets kept
/^\*D_NET \*[0-9]*0 /,/^\*END/d
