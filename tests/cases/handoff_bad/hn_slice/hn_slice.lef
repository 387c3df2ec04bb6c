MACRO hn_slice
END hn_slice
