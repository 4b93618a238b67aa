# A SAIF without its first net
0,/ (T0 /{/ (T0 /d}
