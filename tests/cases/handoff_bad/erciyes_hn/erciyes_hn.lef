MACRO erciyes_hn
END erciyes_hn
