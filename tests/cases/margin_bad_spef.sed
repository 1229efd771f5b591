# Every net whose name map index is a four-digit multiple of 100 loses its parasitics.
/^\*D_NET \*[0-9][0-9]00 /,/^\*END/d
